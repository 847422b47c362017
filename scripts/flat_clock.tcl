# ======================================================================
# flat_clock.tcl
# Flat clock arrival, insertion and skew at SS
# ======================================================================
# Usage: sta -threads 4 -no_splash -exit scripts/flat_clock.tcl. TOP_NETLIST,
# TOP_SPEF, SLICE_NETLIST, SLICE_SPEF and FLAT_REPORT name other files than
# the routed defaults below.
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set top_netlist   [setting TOP_NETLIST   build/d2d_adapter/final.v]
set top_spef      [setting TOP_SPEF      build/d2d_adapter/final_ss.spef]
set slice_netlist [setting SLICE_NETLIST build/d2d_slice/final.v]
set slice_spef    [setting SLICE_SPEF    build/d2d_slice/final_ss.spef]
set report        [setting FLAT_REPORT   build/d2d_adapter/flat_clock.rpt]

set tap_spread_limit 15.0
set insertion_limit  595.0
set skew_limit       100.0
set slew_limit       60.0

set failures 0
proc fail {message} {
    global failures
    puts "FLAT CLOCK FAIL: $message"
    incr failures
}

foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}
if {$failures} {
    exit 1
}

# ----------------------------------------------------------------------
# Libraries at SS and both netlists
# ----------------------------------------------------------------------
# The slice is read as its netlist, never as its timing view.
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
# The kit's message filter uses an OpenROAD command that sta lacks.
if {[llength [info commands suppress_message]]} {
    source $kit/liberty_suppressions.tcl
}
foreach vt {LVT RVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib

read_verilog $slice_netlist
read_verilog $top_netlist
link_design d2d_adapter

# ----------------------------------------------------------------------
# Clock connection of every slice
# ----------------------------------------------------------------------
# A slice whose clk has no driver crashes OpenSTA once clocks propagate, so
# the netlist is checked first and a bad one is rejected here.
proc clock_driver {slice} {
    set drivers {}
    set nets [get_nets -quiet -of_objects [get_pins -quiet $slice/clk]]
    if {[llength $nets]} {
        foreach driver [get_pins -quiet -of_objects $nets -filter "direction == output"] {
            if {![get_property $driver is_hierarchical]} {
                lappend drivers $driver
            }
        }
    }
    return $drivers
}

set slices [lsort [lmap cell [get_cells -filter "ref_name == d2d_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    fail "[llength $slices] slice instances, planned 8"
}
foreach slice $slices {
    if {[llength [clock_driver $slice]] != 1} {
        fail "$slice/clk is not driven by one clock buffer"
    }
}
if {$failures} {
    exit 1
}

read_sdc constraints/d2d_adapter.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics, each slice copy under its own path
# ----------------------------------------------------------------------
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------
set handle [open $report w]
puts $handle "Flat clock at SS, late arrivals in ps"
puts $handle "  top      $top_netlist, $top_spef"
puts $handle "  slice    $slice_netlist, $slice_spef"

puts $handle "\nTaps"
set taps {}
# A slice's clk is a hierarchical pin, which has no arrival of its own, so
# the tap is read at the leaf pin that drives it.
# The slew is read ahead of the arrival, because OpenSTA crashed when an
# arrival was the first timing query of the session.
foreach slice $slices {
    set pin [clock_driver $slice]
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < 0 || $arrival > 1e6} {
        fail "$slice/clk has no clock arrival"
        continue
    }
    lappend taps $arrival
    puts $handle [format "  %-12s %8.1f   slew %6.1f" $slice/clk $arrival $slew]
}

# One level per slice instance and one for the top's own registers
set levels [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set level top
    foreach slice $slices {
        if {[string first $slice/ $name] == 0} {
            set level $slice
            break
        }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
        fail "$name has no clock arrival"
        continue
    }
    dict lappend levels $level [list $arrival [get_property $pin slew_max] $name]
}

puts $handle "\nRegisters"
puts $handle [format "  %-12s %7s %9s %9s %9s %9s" level pins earliest mean latest "worst slew"]
set all {}
set worst_slew {0 ""}
foreach level [concat top $slices] {
    if {![dict exists $levels $level]} {
        fail "no register clock pins in $level"
        continue
    }
    set arrivals [lmap entry [dict get $levels $level] {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set slews [lsort -real -index 1 [dict get $levels $level]]
    set slowest [lindex $slews end]
    if {[lindex $slowest 1] > [lindex $worst_slew 0]} {
        set worst_slew [lrange $slowest 1 2]
    }
    lappend all {*}$arrivals
    puts $handle [format "  %-12s %7d %9.1f %9.1f %9.1f %9.1f" $level [llength $arrivals] \
                      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [lindex $slowest 1]]
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
puts $handle "\nTargets"
if {[llength $taps]} {
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    puts $handle [format "  tap spread        %8.1f   limit %6.1f" $spread $tap_spread_limit]
    if {$spread > $tap_spread_limit} {
        fail [format "tap arrivals spread over %.1f ps" $spread]
    }
}
if {[llength $all]} {
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    puts $handle [format "  insertion         %8.1f   limit %6.1f" $insertion $insertion_limit]
    puts $handle [format "  skew              %8.1f   limit %6.1f" $skew $skew_limit]
    puts $handle [format "  clock slew        %8.1f   limit %6.1f   at %s" {*}[linsert $worst_slew 1 $slew_limit]]
    if {$insertion > $insertion_limit} {
        fail [format "insertion delay %.1f ps" $insertion]
    }
    if {$skew > $skew_limit} {
        fail [format "skew %.1f ps" $skew]
    }
    if {[lindex $worst_slew 0] > $slew_limit} {
        fail [format "clock slew %.1f ps at %s" {*}$worst_slew]
    }
}
close $handle

# ----------------------------------------------------------------------
# Skew between checked pairs, from the timer
# ----------------------------------------------------------------------
# report_clock_skew takes the common part of the tree off each pair.
set handle [open $report a]
puts $handle "\nreport_clock_skew"
close $handle
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report

if {$failures} {
    puts "FLAT CLOCK FAIL: $failures of the targets or sections, see $report"
    exit 1
}
puts "FLAT CLOCK PASS, see $report"
