# ======================================================================
# d2d_adapter.toml
# Sign-off configuration of the adapter's top level
# ======================================================================
include  = "signoff/d2d_adapter.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/d2d_adapter/synth.v"
odb   = "build/d2d_adapter/final.odb"
gds   = "build/d2d_adapter/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/d2d_adapter.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/d2d_adapter.scan_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets in scan shift and of the scan and clock ports
# ----------------------------------------------------------------------
# The locked budgets are for the functional mode; shift keeps the same ones.
[[timing.port]]
name      = ["rdi_*", "sb_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fdi_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_*"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name   = ["clk", "rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "d2d_slice"
lef  = "build/d2d_slice/views/d2d_slice.lef"
gds  = "build/d2d_slice/final.gds"
lib  = { slow = "build/d2d_slice/views/d2d_slice_ss.lib", fast = "build/d2d_slice/views/d2d_slice_ff.lib", typical = "build/d2d_slice/views/d2d_slice_tt.lib" }

# ----------------------------------------------------------------------
# Regression runs, at most twelve a bench
# ----------------------------------------------------------------------
[[extra_bench]]
top      = "d2d_adapter_tb"
files    = ["tb/fakeram7_64x256.sv", "model/d2d_ref_pkg.sv", "tb/d2d_link_env.sv", "tb/d2d_adapter_tb.sv"]
plusargs = [
    "+test=freeze_queued_rows",
    "+test=state_blip",
    "+test=replay_short_timeout",
    "+test=ack_stale",
    "+test=ack_old_session",
    "+test=sb_credit_late_reset",
    "+test=sb_credit_reset_mid",
    "+test=window_full_loop",
    "+test=retry_rewind_lap",
    "+test=retry_acked_resend",
    "+test=rx_dropped_row +dropped=nop",
    "+test=rx_dropped_row +dropped=gap",
]

[[extra_bench]]
top      = "d2d_adapter_tb"
files    = ["tb/fakeram7_64x256.sv", "model/d2d_ref_pkg.sv", "tb/d2d_link_env.sv", "tb/d2d_adapter_tb.sv"]
plusargs = [
    "+test=startup_ack_hold",
    "+test=startup_resend",
    "+test=propose_cross",
    "+test=ack_aged_row +held=row0",
    "+test=resend_back_to_back",
    "+test=resend_skips_acked",
    "+test=quiet_transit_flit",
    "+test=epoch_wrap_held_flit +hold=transit",
    "+test=landing_long_loop",
    "+test=resend_skips_two_acked",
]

[[extra_bench]]
top      = "d2d_adapter_tb"
files    = ["tb/fakeram7_64x256.sv", "model/d2d_ref_pkg.sv", "tb/d2d_link_env.sv", "tb/d2d_adapter_tb.sv"]
plusargs = [
    "+test=ack_row7_wait +side=remote",
    "+test=ack_row7_wait +side=adapter",
    "+test=ack_aged_row +held=row7",
    "+test=ack_row7_wait +side=adapter +during=fail",
    "+test=ack_row7_wait +side=adapter +during=reset",
    "+test=resend_skips_two_acked +hold=30",
]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and enters only through the two-flop synchronizer d2d_sync, whose output two register stages carry to each slice and link (the adapter's specification, section 2.2)"

[[allow]]
what   = "constant_output"
names  = [
    "sb_a_lp_cfg[31]", "sb_a_lp_cfg[30]",
    "sb_a_lp_cfg[15]", "sb_a_lp_cfg[14]", "sb_a_lp_cfg[13]", "sb_a_lp_cfg[12]", "sb_a_lp_cfg[11]", "sb_a_lp_cfg[10]",
    "sb_a_lp_cfg[9]", "sb_a_lp_cfg[8]", "sb_b_lp_cfg[31]", "sb_b_lp_cfg[30]",
    "sb_b_lp_cfg[15]", "sb_b_lp_cfg[14]", "sb_b_lp_cfg[13]", "sb_b_lp_cfg[12]",
    "sb_b_lp_cfg[11]", "sb_b_lp_cfg[10]", "sb_b_lp_cfg[9]", "sb_b_lp_cfg[8]",
]
reason = "a sideband message has no field in bits 15:8 (the adapter's specification, section 7), which are sent as 0, and the two opcodes sent, 1 and 2, leave bits 31:30 at 0"

[[allow]]
what   = "unread_input"
names  = [
    "sb_a_pl_cfg[15]", "sb_a_pl_cfg[14]",
    "sb_a_pl_cfg[13]", "sb_a_pl_cfg[12]", "sb_a_pl_cfg[11]", "sb_a_pl_cfg[10]", "sb_a_pl_cfg[9]", "sb_a_pl_cfg[8]",
    "sb_b_pl_cfg[15]", "sb_b_pl_cfg[14]",
    "sb_b_pl_cfg[13]", "sb_b_pl_cfg[12]", "sb_b_pl_cfg[11]", "sb_b_pl_cfg[10]", "sb_b_pl_cfg[9]", "sb_b_pl_cfg[8]",
]
reason = "a received sideband message has no field in bits 15:8 (the adapter's specification, section 7); bits 31:28 are read, since an unknown opcode is dropped and counted in SBERR"

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# Until the package's bump map is given, VDD and VSS bumps alternate every
# 50 um along the M9 straps (each rail on a 100 um pitch), in rows at y = 28.5,
# 128.5 and 228.5 um. Each bump feeds the M9 strap under it.
[power]
sources.VDD = [
    ["M9", 75.864, 28.5], ["M9", 175.864, 28.5], ["M9", 275.864, 28.5], ["M9", 375.864, 28.5],
    ["M9", 475.864, 28.5], ["M9", 575.864, 28.5], ["M9", 675.864, 28.5], ["M9", 775.864, 28.5],
    ["M9", 875.864, 28.5], ["M9", 975.864, 28.5], ["M9", 1075.864, 28.5], ["M9", 1175.864, 28.5],
    ["M9", 1275.864, 28.5], ["M9", 75.864, 128.5], ["M9", 175.864, 128.5], ["M9", 275.864, 128.5],
    ["M9", 375.864, 128.5], ["M9", 475.864, 128.5], ["M9", 575.864, 128.5], ["M9", 675.864, 128.5],
    ["M9", 775.864, 128.5], ["M9", 875.864, 128.5], ["M9", 975.864, 128.5], ["M9", 1075.864, 128.5],
    ["M9", 1175.864, 128.5], ["M9", 1275.864, 128.5], ["M9", 75.864, 228.5], ["M9", 175.864, 228.5],
    ["M9", 275.864, 228.5], ["M9", 375.864, 228.5], ["M9", 475.864, 228.5], ["M9", 575.864, 228.5],
    ["M9", 675.864, 228.5], ["M9", 775.864, 228.5], ["M9", 875.864, 228.5], ["M9", 975.864, 228.5],
    ["M9", 1075.864, 228.5], ["M9", 1175.864, 228.5], ["M9", 1275.864, 228.5],
]
sources.VSS = [
    ["M9", 25.864, 28.5], ["M9", 125.864, 28.5], ["M9", 225.864, 28.5], ["M9", 325.864, 28.5],
    ["M9", 425.864, 28.5], ["M9", 525.864, 28.5], ["M9", 625.864, 28.5], ["M9", 725.864, 28.5],
    ["M9", 825.864, 28.5], ["M9", 925.864, 28.5], ["M9", 1025.864, 28.5], ["M9", 1125.864, 28.5],
    ["M9", 1225.864, 28.5], ["M9", 1325.864, 28.5], ["M9", 25.864, 128.5], ["M9", 125.864, 128.5],
    ["M9", 225.864, 128.5], ["M9", 325.864, 128.5], ["M9", 425.864, 128.5], ["M9", 525.864, 128.5],
    ["M9", 625.864, 128.5], ["M9", 725.864, 128.5], ["M9", 825.864, 128.5], ["M9", 925.864, 128.5],
    ["M9", 1025.864, 128.5], ["M9", 1125.864, 128.5], ["M9", 1225.864, 128.5], ["M9", 1325.864, 128.5],
    ["M9", 25.864, 228.5], ["M9", 125.864, 228.5], ["M9", 225.864, 228.5], ["M9", 325.864, 228.5],
    ["M9", 425.864, 228.5], ["M9", 525.864, 228.5], ["M9", 625.864, 228.5], ["M9", 725.864, 228.5],
    ["M9", 825.864, 228.5], ["M9", 925.864, 228.5], ["M9", 1025.864, 228.5], ["M9", 1125.864, 228.5],
    ["M9", 1225.864, 228.5], ["M9", 1325.864, 228.5],
]
