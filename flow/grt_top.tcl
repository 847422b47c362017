# ======================================================================
# grt_top.tcl
# The top's global route
# ======================================================================
# The stage repairs nothing on global-route parasitics. On the top,
# repair_design there ran on one thread for 25 minutes without ending its
# first pass (the top route record, section 27). Three congestion passes
# leave a few thousand overflows in the strip for the detailed router to
# clear; eight took 30 minutes and removed 13% of them.
#
# The detailed route is a stage of its own (route_top.tcl), which starts
# from this stage's database and guides, so that a change to it does not
# repeat the global route.
read_db $env(BUILD_DIR)/cts.odb
source flow/corners.tcl
source $kit/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL*}

set gr_passes 3

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
# Signals up to M7; M8 and M9 carry only the grid. Clock nets keep to M6 and
# M7, where the H-tree is planned (specification, section 12) and where the
# clock stage estimates its wires: with M4 to M7 open, the global route laid
# the H-tree's segments mostly on M4 and M5 and the taps came about 100 ps
# later (top route record, section 36).
set_routing_layers -signal M2-M7 -clock M6-M7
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
write_guides $build/route.guide
puts "grt_top: global route [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 \
    > $build/route_paths_first.rpt

set overflow 0
if {[file exists $build/route_congestion.rpt]} {
    set handle [open $build/route_congestion.rpt]
    foreach {match count} [regexp -all -inline {overflow:([0-9]+)} [read $handle]] {
        incr overflow $count
    }
    close $handle
}
set handle [open $report w]
puts $handle "global route, no repair ($gr_passes congestion passes)"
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

