# ======================================================================
# eco_patch.tcl
# Last ECO on the routed slice: port buffers and hold delay cells
# ======================================================================
# Two misses stood after the ECO and marker stages of slice run 15, both
# beyond what repair_timing reaches:
# - An input port that meets logic with no buffer between. buffer_ports
#   skips inputs under case analysis, so the scan_en port drove the SE pins
#   of 11 scan flops beside the slew buffers that repair had put on it. Each
#   such port gets one buffer in front of the pins that are not a buffer's or
#   an inverter's input.
# - Hold misses that repair_timing -hold finds and leaves (RSZ-0046 with no
#   buffer inserted, run 15: the SI pins of two receive stage rows, -4.2 ps
#   at FF). Each load pin whose hold slack, in either mode, lies under the
#   margin gets a delay cell of its own in front of it.
# - The RDI hold allowance (below): delay cells in front of the flops that
#   the RDI inputs reach, for the top's clock, which reaches its registers
#   before the slice's flops at FF.
# Every other cell stays where it is; the new cells are legalised around
# them, and only the nets whose pins changed are routed again.
set build $::env(BUILD_DIR)
set input [expr {[info exists ::env(PATCH_FROM)] ? $::env(PATCH_FROM) : "eco_marker"}]
# ----------------------------------------------------------------------
# Detailed route, in sessions of its own
# ----------------------------------------------------------------------
# The router can stop in a later pass on a pin that it finds without an
# access point once the new cells stand beside it (DRT-1231 in the RDI
# allowance trials, slice route record section 24: the scan input of a
# receive register next to a new delay cell). Each
# session starts from the legalised database with the wires of the nets of
# the pins found so far taken up, and notes the pin it stops on.
if {[info exists ::env(PATCH_ROUTE)]} {
    set kit $::env(FLOW_HOME)/platforms/asap7
    read_db $build/eco_patch_pre.odb
    read_guides $build/eco_patch_pre.guide
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
    set block [ord::get_db_block]
    foreach pin [split $::env(PATCH_SKIP_PINS) ,] {
        if {$pin ne ""} {
            set wire [[[$block findITerm $pin] getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/eco_patch_drc.rpt -droute_end_iter 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    set pins {}
    if {$failed} {
        set found [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![string match *DRT-1231* $message] || ![llength $found]} {
            error $message
        }
        foreach {match pin} $found {
            lappend pins $pin
        }
    } else {
        write_db $build/eco_patch.odb
    }
    set handle [open $build/eco_patch_access.txt w]
    puts $handle [join $pins \n]
    close $handle
    exit
}

read_db $build/$input.odb
source flow/corners.tcl
source $kit/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
set report $build/eco_patch_timing.rpt

# Hold margin in ps (the SDC's unit), the ECO stage's repair margin.
set hold_margin 2.0
set delay_cell HB1xp67_ASAP7_75t_R
set port_buffer_cell BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------
# Extraction of the input, in a session of its own
# ----------------------------------------------------------------------
# The cuts take the kit's resistance in ohms, as in the final stage.
if {[info exists ::env(PATCH_EXTRACT)]} {
    set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cuts {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/eco_patch_before.spef
    exit
}
file delete $build/eco_patch_before.spef
exec env PATCH_EXTRACT=1 openroad -no_splash -exit [info script] >@ stdout 2>@ stderr

proc read_extracted {} {
    global build
    foreach corner {SS FF} {
        read_spef -corner $corner $build/eco_patch_before.spef
    }
}
estimate_parasitics -placement
read_extracted
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
# With scan_en and scan_mode free, the timer sees the paths of both modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
read_extracted

proc hold_pins {margin} {
    set pins [dict create]
    foreach corner {FF SS} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} {
                continue
            }
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $pins $name] || $slack < [lindex [dict get $pins $name] 0]} {
                dict set pins $name [list $slack $corner]
            }
        }
    }
    return $pins
}

set handle [open $report w]
puts $handle "eco_patch on $input, extracted, both modes (scan_en and scan_mode free)"
close $handle

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# Port buffers. A load counts as buffered when its cell is a buffer or an
# inverter with that pin as its only input.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend bare [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $bare]} {
        continue
    }
    set sx 0
    set sy 0
    foreach pin $bare {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x [ord::dbu_to_microns [expr {$sx / [llength $bare]}]]
    set y [ord::dbu_to_microns [expr {$sy / [llength $bare]}]]
    set name [$bterm getName]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -load_pins $bare \
        -location [list $x $y] -buffer_name port_buf_$name -net_name port_buf_net_$name
    lappend port_buffers "$name [llength $bare]"
    puts "eco_patch: $name buffered in front of [llength $bare] pins at $x $y"
}

# Hold delay cells, one a pin.
set holds [hold_pins $hold_margin]
set delays 0
dict for {name found} $holds {
    lassign $found slack corner
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_patch_$delays -net_name hold_patch_net_$delays
    puts [format "eco_patch: %s %.2f ps at %s, delay cell hold_patch_%d" $name $slack $corner $delays]
    set handle [open $report a]
    puts $handle [format "%-52s %8.2f ps at %s before" $name $slack $corner]
    close $handle
    incr delays
}

# RDI hold allowance. At the top the RDI inputs' budgets count from the top's
# registers, which the top's tree clocks before the slice's flops at FF
# (flat timing of run top22: 74 ps at FF), while the slice's own check
# counts from its flops. Each flop pin that an RDI input reaches under the
# allowance at FF gets delay cells in front of it, as many as its setup
# slack at SS bears with the planning figures below. The delay stands in
# front of the flop, so that the input's other paths (the CRC of the upper
# data bits) keep their setup.
#
# The allowance is off (0 ps). On slice run 18's route the CRC paths of the
# upper data bits stand within 3 ps of their setup limit at SS, and each trial
# of an 80 ps allowance cost them setup through the rerouted nets of the new
# cells (slice route record, section 24); the lower data bits take their
# delay at the top instead (floorplan_top.tcl).
set rdi_allowance 0.0
set rdi_setup_reserve 20.0
# Planning delays in ps at FF and SS with one flop pin as load.
set rdi_cells {HB4xp67_ASAP7_75t_R {55.0 125.0} HB1xp67_ASAP7_75t_R {20.0 45.0}}
set rdi_plan [dict create]
foreach port [get_ports rdi_pl_*] {
    foreach path [find_timing_paths -from $port -path_delay min -corner FF -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $rdi_allowance] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $rdi_plan $name] || $slack < [dict get $rdi_plan $name]} {
            dict set rdi_plan $name $slack
        }
    }
}
set rdi_delays 0
set rdi_short {}
# A cell before a flop pin adds its detour to the load of the pin's net,
# which for the upper data bits also drives the CRC (first allowance trial:
# the CRC's setup fell from +8.5 to -13.2 ps at SS). A pin whose net
# also feeds a pin with less than the sibling reserve of setup slack
# therefore gets no cell. Cells beside the net's driver instead drove the
# long wire to the flop with a delay cell's weak output (second trial: 320 ps
# of slew, setup -78.2 ps), so they stand beside the flop.
set rdi_sibling_reserve 30.0
set rdi_edits {}
dict for {name hold} $rdi_plan {
    set pin [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0] slack]
    set net [get_nets -of_objects $pin]
    set sibling 1e30
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] ne "output" && [get_full_name $other] ne $name} {
            set path [lindex [find_timing_paths -through $other -path_delay max -corner SS] 0]
            if {$path ne ""} {
                set sibling [expr {min($sibling, [get_property $path slack])}]
            }
        }
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set need [expr {$rdi_allowance - $hold}]
    set chain {}
    set fast 0.0
    set slow 0.0
    if {$sibling >= $rdi_sibling_reserve} {
        dict for {cell figures} $rdi_cells {
            lassign $figures cell_fast cell_slow
            while {$fast < $need && $slow + $cell_slow + $rdi_setup_reserve <= $setup} {
                if {$cell_fast > $need - $fast + 20.0 && [lindex [dict keys $rdi_cells] end] ne $cell} {
                    break
                }
                lappend chain $cell
                set fast [expr {$fast + $cell_fast}]
                set slow [expr {$slow + $cell_slow}]
            }
        }
    }
    if {$fast < $need} {
        lappend rdi_short [format "%s %.1f ps short (hold %.1f, setup %.1f, shared net %.1f)" \
                               $name [expr {$need - $fast}] $hold $setup $sibling]
    }
    lappend rdi_edits [list $name $chain $x $y]
    set handle [open $report a]
    puts $handle [format "%-52s %8.2f ps at FF, setup %8.2f ps at SS, shared net %8.2f: RDI allowance, %s" \
                      $name $hold $setup $sibling [expr {[llength $chain] ? [join $chain " "] : "no cell"}]]
    close $handle
}
foreach edit $rdi_edits {
    lassign $edit name chain x y
    foreach cell $chain {
        set pin [get_pins $name]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_patch_$delays -net_name hold_patch_net_$delays
        incr delays
        incr rdi_delays
    }
}
puts "eco_patch: $rdi_delays RDI delay cells in front of [dict size $rdi_plan] pins, [llength $rdi_short] short"

# Legalise the new cells alone.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

set nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
global_connect
check_placement

# Estimated slack of the patched pins: the new nets from placement, the rest
# from the extraction.
estimate_parasitics -placement
read_extracted
set handle [open $report a]
dict for {name found} $holds {
    set worst 1e30
    foreach corner {FF SS} {
        set path [find_timing_paths -path_delay min -corner $corner -to [get_pins $name]]
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $handle [format "%-52s %8.2f ps after, estimated" $name $worst]
}
set rdi_worst_hold 1e30
set rdi_worst_setup 1e30
dict for {name hold} $rdi_plan {
    set pin [get_pins $name]
    set rdi_worst_hold [expr {min($rdi_worst_hold, [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner FF] 0] slack])}]
    set rdi_worst_setup [expr {min($rdi_worst_setup, [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0] slack])}]
}
if {[dict size $rdi_plan]} {
    puts $handle [format "%-52s %8.2f ps hold at FF, %.2f ps setup at SS, after, estimated" \
                      "RDI allowance pins, worst" $rdi_worst_hold $rdi_worst_setup]
}
puts $handle [format "\n%-28s %10s" "port buffers" [expr {[llength $port_buffers] ? [join $port_buffers ", "] : "none"}]]
puts $handle [format "%-28s %10d" "hold delay cells" $delays]
puts $handle [format "%-28s %10d" "of them RDI allowance" $rdi_delays]
puts $handle [format "%-28s %10d" "RDI pins short of it" [llength $rdi_short]]
foreach line $rdi_short {
    puts $handle "  $line"
}
puts $handle [format "%-28s %10d" "cells added" [llength $added]]
puts $handle [format "%-28s %10d" "nets routed again" [dict size $nets]]
close $handle

# ----------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------
write_db $build/eco_patch_pre.odb
write_guides $build/eco_patch_pre.guide
file delete $build/eco_patch.odb
set access_pins {}
for {set attempt 1} {$attempt <= 5} {incr attempt} {
    exec env PATCH_ROUTE=1 PATCH_SKIP_PINS=[join $access_pins ,] openroad -no_splash -exit [info script] \
        >@ stdout 2>@ stderr
    set handle [open $build/eco_patch_access.txt]
    set found [string trim [read $handle]]
    close $handle
    if {$found eq ""} {
        break
    }
    lappend access_pins {*}[split $found \n]
    puts "eco_patch: no access point on $found, its net laid again"
}
if {![file exists $build/eco_patch.odb]} {
    error "eco_patch: the router stopped on pins without access points after $attempt sessions: $access_pins"
}

set violations 0
if {[file exists $build/eco_patch_drc.rpt]} {
    set handle [open $build/eco_patch_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set handle [open $report a]
puts $handle [format "%-28s %10d" "router violations" $violations]
puts $handle [format "%-28s %10s" "pins without access" [expr {[llength $access_pins] ? [join $access_pins ", "] : "none"}]]
close $handle
puts "eco: $violations violations left"
if {$violations > 0} {
    exit 1
}
