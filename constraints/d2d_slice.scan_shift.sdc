# ======================================================================
# d2d_slice.scan_shift.sdc
# Slice constraints in scan shift mode
# ======================================================================

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift held on at the scan flops' SE pins. The clock gates' SE stays on the
# free scan_en port, because OpenSTA passes no clock edge through a gate whose
# SE is held at 1 and would leave every gated flop untimed.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
} else {
    # Before scan insertion the gates' SE is tied low, so the port is held.
    set_case_analysis 1 [get_ports scan_en]
}
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
# The slice views are written without drivers, because write_timing_model adds a driver's delay to every arc.
if {![info exists ::slice_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n slot_* ctl_* scan_*}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports rdi_pl_*]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains and scan_en, at a fifth of the shift period each way
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]

# Functional ports keep their functional budgets
set_input_delay {*}$outside -min 0 [get_ports rdi_pl_*]
set_input_delay {*}$outside -max 355 [get_ports rdi_pl_*]
set_output_delay {*}$outside -min 0 [get_ports rdi_lp_*]
set_output_delay {*}$outside -max 355 [get_ports rdi_lp_*]
set_input_delay {*}$outside -min 0 [get_ports {slot_* ctl_* rst_n}]
set_input_delay {*}$outside -max 450 [get_ports {slot_* ctl_* rst_n}]
set_output_delay {*}$outside -min 0 [get_ports {merge_* replay_* sts_*}]
set_output_delay {*}$outside -max 500 [get_ports {merge_* replay_* sts_*}]
