# ======================================================================
# route.tcl
# Global route, repair, detailed route and antenna check
# ======================================================================
# ROUTE_FROM_GLOBAL=1 starts from the global-route checkpoint and goes
# straight to detailed route, past the gate.
set resume [expr {[info exists ::env(ROUTE_FROM_GLOBAL)] && $::env(ROUTE_FROM_GLOBAL)}]
read_db $env(BUILD_DIR)/[expr {$resume ? "grt.odb" : "cts.odb"}]
source flow/corners.tcl
source $kit/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL*}

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
# The slice keeps M6 and up free for the top's straps and tree. The top
# routes signals up to M7, and M8 and M9 carry only its grid.
if {$design eq "d2d_slice"} {
    # The platform's derating of a quarter on every layer: with a tenth on M3
    # to M5 (runs 1 to 7) global routing reported no overflow where the
    # detailed router then left 17,000 violations (the slot region of run 5,
    # which overflows by 2,534 with a quarter).
    set_routing_layers -signal M2-M5 -clock M4-M5
    set_global_routing_layer_adjustment M2-M5 0.25
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3-M7 0.25
}

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
# Scan enable and mode stay free, as in the tree stage, so that hold repair
# also covers the shift paths.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set report $build/route_timing.rpt

# The global router stops with GRT-0229 (a usage counter below zero) on the
# top's H-tree nets while they carry their non-default rule, which only the
# detailed router needs. The rule is taken off for global routing and put
# back before the checkpoint.
set ndr_nets {}
if {!$resume} {
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend ndr_nets $net $rule
            $net setNonDefaultRule NULL
        }
    }
}

if {!$resume} {
    # ----------------------------------------------------------------------
    # Global route
    # ----------------------------------------------------------------------
    # Overflow left by the first pass is judged at the gate below, after the
    # repairs have been routed incrementally, so the first pass always goes on.
    # ROUTE_ALLOW_OVERFLOW=1 lets a run with overflow on to detailed route, so
    # that the router's own markers show where the tracks run out.
    set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]
    set iterations [expr {$allow_overflow ? 5 : 20}]

    # The first global route is kept for study: its guides and the worst
    # paths before any repair.
    pin_access
    global_route -allow_congestion -congestion_iterations $iterations \
        -congestion_report_file $build/route_congestion.rpt -verbose
    write_guides $build/route0.guide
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
    # Repairs are routed incrementally and may leave overflow, which the gate
    # below reads from the last congestion report.
    # Nets are repaired to 70% of the slew limit, since a net near the limit
    # (the slot select tree's 319 ps) costs a path some 100 ps of wire delay.
    repair_design -slew_margin 30
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

    estimate_parasitics -global_routing
    set handle [open $report a]
    puts $handle "\nafter design repair"
    close $handle
    report_worst_slack -max >> $report
    report_tns >> $report

    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 20 -skip_buffer_removal

    # The kit's delay cells (HB*xp67) are freed for hold alone. One of them
    # replaces two or three buffers on the slot bus, where wiring is tightest.
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold -hold_margin 6 -max_buffer_percent 20

    # A few slot-bus stage rows miss hold on the same pin whose setup path is
    # critical, and the first pass leaves them. They are repaired at the cost of
    # setup. A last sizing pass after this took setup from -56 ps to -288 ps on
    # global-route parasitics, so there is none.
    repair_timing -hold -hold_margin 2 -allow_setup_violations -max_buffer_percent 20
    set_dont_use {HB*xp67_ASAP7*}

    set congestion $build/route_congestion_repair.rpt
    file delete $congestion
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    check_placement
    global_connect

    estimate_parasitics -global_routing
    set handle [open $report a]
    puts $handle "\nglobal route, after repair"
    close $handle
    source flow/stage_report.tcl

    write_guides $build/route.guide
    foreach {net rule} $ndr_nets {
        $net setNonDefaultRule $rule
    }
    write_db $build/grt.odb

    # ----------------------------------------------------------------------
    # Gate before detailed route
    # ----------------------------------------------------------------------
    # Detailed route takes most of the stage's time, so it starts only from a
    # global route without overflow and with timing near closure. A hold miss
    # left at a few endpoints goes on to the ECO stage, whose hold repair works
    # on extracted parasitics: in run 9 of the slice one scan-in pin stood at
    # -32.9 ps here and met hold after the ECO.
    set overflow 0
    if {[file exists $congestion]} {
        set handle [open $congestion]
        foreach {match count} [regexp -all -inline {overflow:([0-9]+)} [read $handle]] {
            incr overflow $count
        }
        close $handle
    }
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
    set hold_misses [sta::endpoint_violation_count min]
    set handle [open $report a]
    puts $handle [format "%-28s %10d" "global route overflow" $overflow]
    puts $handle [format "%-28s %10d" "hold endpoints missed" $hold_misses]
    close $handle
    if {($overflow > 0 && !$allow_overflow) || $setup < -20 || $hold < -50 || $hold_misses > 10} {
        puts "route: stopped at global route, overflow $overflow, setup $setup ps,\
            hold $hold ps at $hold_misses endpoints"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
# Ten passes at most: on the slice the later passes took 10 minutes each and
# removed about 5% of the violations each (run 5). What is left goes to the
# ECO stage's router and to the decks.
detailed_route \
    -output_drc $build/route_drc.rpt \
    -output_maze $build/route_maze.log \
    -droute_end_iter 10 \
    -verbose 1

# The technology LEF states no antenna rules and the kit has no diode cell,
# so the check stands alone.
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb

set violations 0
if {[file exists $build/route_drc.rpt]} {
    set handle [open $build/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set handle [open $report a]
puts $handle [format "\n%-28s %10d" "router violations" $violations]
close $handle
if {$violations > 0} {
    puts "route: $violations violations left"
    exit 1
}
