# ======================================================================
# d2d_slice.toml
# Sign-off configuration of the module slice partition
# ======================================================================
include = "signoff/d2d_slice.limits.toml"
design  = "designs/d2d_slice.json"

[files]
synth = "build/d2d_slice/synth.v"
odb   = "build/d2d_slice/final.odb"
gds   = "build/d2d_slice/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/d2d_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/d2d_slice.scan_shift.sdc"]

# ----------------------------------------------------------------------
# Slice port budgets
# ----------------------------------------------------------------------
# The budgets hold in both modes; the shift mode's SDC may only be looser.
[[timing.port]]
name      = ["rdi_*"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["slot_*", "ctl_*", "rst_n", "scan_in*", "scan_en", "scan_mode"]
input_ns  = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["clk"]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["merge_*", "replay_*", "sts_*", "scan_out*"]
output_ns = [0.0, 0.500]
load_ff   = 4.0

# ----------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------
# Regression runs through the adapter, at most twelve a bench
# ----------------------------------------------------------------------
[[extra_bench]]
top      = "d2d_adapter_tb"
files    = [
    "rtl/d2d_sync.sv",
    "rtl/d2d_sideband.sv",
    "rtl/d2d_mgmt.sv",
    "rtl/d2d_stripe_tx.sv",
    "rtl/d2d_merge_rx.sv",
    "rtl/d2d_replay.sv",
    "rtl/d2d_restripe_ctrl.sv",
    "rtl/d2d_link.sv",
    "rtl/d2d_adapter.sv",
    "tb/fakeram7_64x256.sv",
    "model/d2d_ref_pkg.sv",
    "tb/d2d_link_env.sv",
    "tb/d2d_adapter_tb.sv",
]
plusargs = [
    "+test=startup",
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
]

[[extra_bench]]
top      = "d2d_adapter_tb"
files    = [
    "rtl/d2d_sync.sv",
    "rtl/d2d_sideband.sv",
    "rtl/d2d_mgmt.sv",
    "rtl/d2d_stripe_tx.sv",
    "rtl/d2d_merge_rx.sv",
    "rtl/d2d_replay.sv",
    "rtl/d2d_restripe_ctrl.sv",
    "rtl/d2d_link.sv",
    "rtl/d2d_adapter.sv",
    "tb/fakeram7_64x256.sv",
    "model/d2d_ref_pkg.sv",
    "tb/d2d_link_env.sv",
    "tb/d2d_adapter_tb.sv",
]
plusargs = [
    "+test=rx_dropped_row +dropped=gap",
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
    "+test=ack_row7_wait +side=adapter",
]

[[extra_bench]]
top      = "d2d_adapter_tb"
files    = [
    "rtl/d2d_sync.sv",
    "rtl/d2d_sideband.sv",
    "rtl/d2d_mgmt.sv",
    "rtl/d2d_stripe_tx.sv",
    "rtl/d2d_merge_rx.sv",
    "rtl/d2d_replay.sv",
    "rtl/d2d_restripe_ctrl.sv",
    "rtl/d2d_link.sv",
    "rtl/d2d_adapter.sv",
    "tb/fakeram7_64x256.sv",
    "model/d2d_ref_pkg.sv",
    "tb/d2d_link_env.sv",
    "tb/d2d_adapter_tb.sv",
]
plusargs = [
    "+test=ack_row7_wait +side=remote",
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

# The slice's chains need no test mode inside it: its flops are swapped and
# stitched alone, and the top gates every chain with scan_mode at the west edge.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode is a port of the slice for the top's chain gating and is read only at the top"
