# ======================================================================
# grt_top.tcl
# The top's global route and repair
# ======================================================================
# The detailed route is a stage of its own (route_top.tcl), which starts from
# this stage's database and guides, so that a change to it does not repeat
# the global route and its repair.
read_db $env(BUILD_DIR)/cts.odb
source flow/corners.tcl
source $kit/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL*}

set gr_passes 8

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
# Signals up to M7; M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.25

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set report $build/grt_timing.rpt

# The global router stops with GRT-0229 on the H-tree nets while they carry
# their non-default rule, which only the detailed router needs.
set ndr_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ndr_nets $net $rule
        $net setNonDefaultRule NULL
    }
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
set start [clock seconds]
pin_access
global_route -allow_congestion -congestion_iterations $gr_passes \
    -congestion_report_file $build/route_congestion.rpt -verbose
puts "grt_top: global route [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 \
    > $build/route_paths_first.rpt

set handle [open $report w]
puts $handle "global route, before repair"
close $handle
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------
# As in the clock stage, scan_mode is held at 0 for timing repair, so that the
# chain ends across the die are not repaired at the functional clock.
set_dont_touch [get_cells htree_*]
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 5 -repair_tns 50 -max_passes 6 -skip_buffer_removal

set rdi_nets [get_nets -of_objects [get_pins u_slice_*/rdi_pl_data*]]
set_dont_touch $rdi_nets
repair_timing -hold -setup_margin 5 -hold_margin 5 -max_buffer_percent 8 -max_passes 4
unset_dont_touch $rdi_nets
unset_case_analysis [get_ports scan_mode]

set congestion $build/route_congestion_repair.rpt
file delete $congestion
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
check_placement
global_connect
write_guides $build/route.guide
puts "grt_top: repair routed [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
set overflow 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    foreach {match count} [regexp -all -inline {overflow:([0-9]+)} [read $handle]] {
        incr overflow $count
    }
    close $handle
}
set handle [open $report a]
puts $handle "\nglobal route, after repair"
puts $handle [format "%-28s %10d" "global route overflow" $overflow]
close $handle
source flow/stage_report.tcl

# ----------------------------------------------------------------------
# Estimated parasitics and netlist for flat timing
# ----------------------------------------------------------------------
# Flat timing can run on the global route's estimate (grt_SS.spef,
# grt_FF.spef) before the top is routed in detail.
estimate_parasitics -global_routing -spef_file $build/grt.spef
write_verilog -remove_cells {FILLER* TAPCELL*} $build/grt.v

foreach {net rule} $ndr_nets {
    $net setNonDefaultRule $rule
}
write_db $build/grt.odb

