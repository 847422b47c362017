# ======================================================================
# d2d_adapter.scan_shift.sdc
# Top constraints in scan shift mode
# ======================================================================

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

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

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fdi_*_lp_* rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rdi_*_pl_* sb_*_pl_* scan_*}]
set_load 10 [get_ports fdi_*_pl_*]
set_load 4 [get_ports {rdi_*_lp_* sb_*_lp_* scan_out*}]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FDI, across a channel to the protocol layer
set_input_delay {*}$outside -min 0 [get_ports fdi_*_lp_*]
set_input_delay {*}$outside -max 445 [get_ports fdi_*_lp_*]
set_output_delay {*}$outside -min 0 [get_ports fdi_*_pl_*]
set_output_delay {*}$outside -max 445 [get_ports fdi_*_pl_*]

# RDI, abutting the PHY
set_input_delay {*}$outside -min 0 [get_ports rdi_*_pl_*]
set_input_delay {*}$outside -max 355 [get_ports rdi_*_pl_*]
set_output_delay {*}$outside -min 0 [get_ports rdi_*_lp_*]
set_output_delay {*}$outside -max 355 [get_ports rdi_*_lp_*]

# Sideband, abutting the PHY
set_input_delay {*}$outside -min 0 [get_ports sb_*_pl_*]
set_input_delay {*}$outside -max 355 [get_ports sb_*_pl_*]
set_output_delay {*}$outside -min 0 [get_ports sb_*_lp_*]
set_output_delay {*}$outside -max 355 [get_ports sb_*_lp_*]

# Scan chains and scan_en, at a fifth of the shift period each way
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------
# rst_n is asynchronous at the pin and enters through d2d_sync. It keeps a
# bound of one functional period for its setup and no hold check, and its zero input
# delay only ties the synchronizer's first stage to clk.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
