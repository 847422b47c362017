# ======================================================================
# eco_top.tcl
# Port buffers, slew, setup and hold repair on the routed top, extracted
# ======================================================================
# Two rounds. The first runs on the routed database (route.odb) and writes
# eco1.odb; the second, with ECO_ROUND=2, extracts that and repairs again on
# the clock arrivals that the first round's routed clock nets give (eco.odb).
# Each round does the following:
# - a buffer at each port that meets logic with none between (the scan
#   ports, rst_n and the FDI valid inputs);
# - slew repair on the extracted nets, which finds the long wires that the
#   placement estimate missed (the scan chain ends to the west edge);
# - setup repair at SS and hold repair at FF, both modes at once (scan_en
#   and scan_mode free), on the extracted parasitics;
# - the cells added or resized are legalised around the others, which stay,
#   and the nets whose pins changed are routed again.
# The RDI nets run from a south-edge port through the port's own cell in the
# rows under the slices (floorplan_top.tcl) to a slice pin. The slice holds
# their hold allowance in front of its flops, so they are kept out of every
# repair here.
set build $::env(BUILD_DIR)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round 2
set eco_input  [expr {$round == 1 ? "route" : "eco[expr {$round - 1}]"}]
set eco_output [expr {$round == $last_round ? "eco" : "eco$round"}]
read_db $build/$eco_input.odb
source flow/corners.tcl
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.25
set block [ord::get_db_block]
set report $build/${eco_output}_timing.rpt
set start [clock seconds]

# Margins in ps (the SDC's unit).
set setup_margin 5.0
set hold_margin 5.0
# Setup slack that a hold delay must leave on every path through its pin.
# Delays placed for different endpoints can add up on one setup path, so it
# is wider than the setup margin.
set hold_setup_margin 20.0
set port_buffer_cell BUFx4_ASAP7_75t_R
# Farthest distance in um from an output port to a buffer that drives it.
set port_reach 200.0

# ----------------------------------------------------------------------
# Extraction, in a session of its own
# ----------------------------------------------------------------------
# The extractor drops the router's patches, and this session writes the
# database, so the round's input is extracted apart. The cuts take the kit's
# resistance in ohms, as in the finish stage.
if {[info exists ::env(ECO_EXTRACT)]} {
    set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cuts {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/${eco_output}_before.spef
    exit
}
file delete $build/${eco_output}_before.spef
exec env ECO_EXTRACT=1 openroad -no_splash -exit [info script] >@ stdout 2>@ stderr
puts "eco_top: extracted, [expr {[clock seconds] - $start}] s"

proc read_extracted {} {
    global build eco_output
    foreach corner {SS FF} {
        read_spef -corner $corner $build/${eco_output}_before.spef
    }
}

# Nets that repair changes are estimated from placement and the rest keep
# their extraction, so the estimate comes first and the SPEF over it.
estimate_parasitics -placement
read_extracted
set ::clock_tree_built 1
proc func_mode {} {
    read_sdc constraints/$::design.func.sdc
    set_propagated_clock [all_clocks]
}
func_mode
read_extracted

set handle [open $report w]
puts $handle "routed, extracted, before repair (func mode)"
close $handle
source flow/stage_report.tcl

# ----------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins PIN/[$bterm getName]
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The global router stops with GRT-0229 on the H-tree nets while they carry
# their non-default rule, which only the detailed router needs.
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ndr_nets $net $rule
        $net setNonDefaultRule NULL
    }
}
global_route -start_incremental
puts "eco_top: incremental global route opened, [expr {[clock seconds] - $start}] s"

# The clock tree, the slices and the RDI nets on both sides of the port
# cells stay as they are.
set_dont_touch [get_cells htree_*]
foreach bterm [$block getBTerms] {
    if {[string match rdi_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$bterm getNet] getName]]
        foreach iterm [[$bterm getNet] getITerms] {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set_dont_touch [get_nets [[$other getNet] getName]]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# A load counts as buffered when its cell is a buffer, an inverter or a delay
# cell. An input port that meets other loads gets one buffer in front of
# them, beside the port; an output port driven by another cell gets one
# buffer beside the port, between the driver and every load. RDI ports
# have their cells from the floorplan (see above).
proc buffer_master {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
set port_buffers 0
set port_names {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [string match rdi_* $name]} {
        continue
    }
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
    if {[$bterm getIoType] eq "INPUT"} {
        set bare {}
        foreach iterm [$net getITerms] {
            if {![buffer_master [[$iterm getInst] getMaster]]} {
                lappend bare [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $bare]} {
            continue
        }
        insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -load_pins $bare \
            -location $location -buffer_name port_buf_$port_buffers -net_name port_buf_net_$port_buffers
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        # A buffer far from the port drives a long wire to it (the chain
        # ends' wires to the west edge), so the port gets one beside it too.
        lassign [[$driver getInst] getLocation] dx dy
        set distance [ord::dbu_to_microns [expr {abs($dx - ($px)) + abs($dy - ($py))}]]
        if {[buffer_master [[$driver getInst] getMaster]] && $distance <= $port_reach} {
            continue
        }
        insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
            -location $location -buffer_name port_buf_$port_buffers -net_name port_buf_net_$port_buffers
    } else {
        continue
    }
    lappend port_names $name
    incr port_buffers
}
puts "eco_top: $port_buffers port buffers, [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------
# Clock nets with a slow load
# ----------------------------------------------------------------------
# Repair leaves clock nets alone. Where a tree buffer reaches a load over a
# long routed wire (run top21: 416 ps of slew at the input of the leaf buffer
# that clocks the per-slice reset stages of slices 4, 5 and 7), the slow
# loads get a buffer of their own halfway between the driver and them. The
# H-tree's buffers stay as built, so their inputs are left out.
set clock_slew_limit 200.0
set clock_buffer_cell BUFx12f_ASAP7_75t_SL
# Only the first round splits, so that the second repairs on the routed
# arrivals of the split nets: in run top22's first round the top's latest
# register stood at 670.9 ps on the estimate after the splits and at
# 732.1 ps once they were routed and extracted.
set clock_splits 0
set clock_split_nets {}
foreach net [expr {$round == 1 ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
        continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $clock_slew_limit && ![[$iterm getInst] isDoNotTouch]} {
            lappend slow $iterm
        }
    }
    if {$driver eq "" || ![llength $slow]} {
        continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set sx 0
    set sy 0
    set pins {}
    foreach iterm $slow {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [ord::dbu_to_microns [expr {($dx + $sx / [llength $slow]) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $sy / [llength $slow]) / 2}]]
    set name [$net getName]
    insert_buffer -buffer_cell $clock_buffer_cell -net [get_nets $name] -load_pins $pins \
        -location [list $x $y] -buffer_name clk_eco_$clock_splits -net_name clk_eco_net_$clock_splits
    # With one load the resizer names the new net itself, so it is found
    # from the load.
    set split_net [[lindex $slow 0] getNet]
    $split_net setSigType CLOCK
    lappend clock_split_nets "$name ([llength $slow])"
    puts "eco_top: $name split, [llength $slow] slow loads on [$split_net getName]"
    incr clock_splits
}

# ----------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------
# Edited nets lose their parasitics, so all nets are estimated again and the
# extraction read over them; new nets keep the estimate.
proc parasitics {} {
    estimate_parasitics -placement
    read_extracted
}

# Slew repair sees every net with scan_en and scan_mode free, since under
# the SDC's case analysis repair_design leaves a constant net alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
parasitics
set cells_before_repair [llength [$block getInsts]]
repair_design
puts "eco_top: design repaired, [expr {[clock seconds] - $start}] s"
set cells_design [llength [$block getInsts]]

# Setup and hold in func mode. Freed, scan_mode would open the top chains'
# shift paths (over 2 ns, through the gates at both ends) at the functional
# clock, and hold repair would then refuse every delay on them. A buffer
# that setup repair removes merges two nets whose routes the incremental
# global route cannot join (GRT-0703), so no buffer is removed.
func_mode
parasitics
repair_timing -setup -setup_margin $setup_margin -repair_tns 50 -max_passes 4 -skip_buffer_removal
puts "eco_top: setup repaired, [expr {[clock seconds] - $start}] s"
set cells_setup [llength [$block getInsts]]

# Hold is mended by delay cells in front of single load pins, not by the
# resizer's hold repair. On this top that repair put its delay on nets that
# the hold path shares with setup-critical paths (the reset trunk to the
# per-slice reset stages, the FDI inputs that also feed the transmit
# sequence logic), and setup fell from -166 to -186 ps at SS in a trial.
# Each pass takes every endpoint whose hold slack, at either corner, lies
# under the margin, walks its worst hold path back from the endpoint, and puts the
# delay in front of the first load pin whose setup slack can bear it at SS,
# so that no other path through the driver's net is slowed. Later passes top
# up what the delay estimate left short.
set hold_cell_long  HB4xp67_ASAP7_75t_R
set hold_cell_short HB1xp67_ASAP7_75t_R
# Planning figures per cell in ps, fast and slow, with the slow one on the
# long side so that setup keeps its margin.
set hold_delay {HB4xp67_ASAP7_75t_R {55.0 125.0} HB1xp67_ASAP7_75t_R {20.0 45.0}}
set hold_cells 0
set hold_unmended {}

proc input_load_pin {pin} {
    return [expr {[get_property $pin direction] eq "input" && ![get_property $pin is_port]}]
}
proc pin_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}
proc dont_touch_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return 1
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" || [$net isDoNotTouch]}]
}

proc hold_pass {pass margin setup_margin} {
    global hold_cell_long hold_cell_short hold_delay hold_cells hold_unmended
    # The paths' pins are gathered first: a slack query on a pin updates the
    # timer, which frees the path ends that find_timing_paths returned.
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
        lappend found [list [get_property $path endpoint] [get_property $path slack] [lreverse $pins]]
    }
    set plan {}
    set unmended {}
    foreach entry $found {
        lassign $entry end slack pins
        set need [expr {$margin - $slack}]
        set chosen ""
        set best ""
        set best_slack -1e9
        set cell [expr {$need > 25.0 ? $hold_cell_long : $hold_cell_short}]
        lassign [dict get $hold_delay $cell] fast slow
        set count [expr {int(ceil($need / $fast))}]
        foreach pin $pins {
            if {![input_load_pin $pin] || [dont_touch_pin $pin]} {
                continue
            }
            set setup [pin_slack $pin max]
            if {$setup >= $count * $slow + $setup_margin} {
                set chosen [list $pin $cell $count]
                break
            }
            if {$setup > $best_slack} {
                set best_slack $setup
                set best $pin
            }
        }
        # Where no pin bears the whole delay, the pin with the most setup
        # slack takes what it can bear, in short cells.
        if {$chosen eq "" && $best ne ""} {
            lassign [dict get $hold_delay $hold_cell_short] fast slow
            set count [expr {min(int(ceil($need / $fast)), int(floor(($best_slack - $setup_margin) / $slow)))}]
            if {$count > 0} {
                set chosen [list $best $hold_cell_short $count]
            }
        }
        if {$chosen eq ""} {
            lappend unmended [format "%s %.1f" [get_full_name $end] $slack]
            continue
        }
        lappend plan $chosen
    }
    # One pin can close several endpoints; it takes the largest plan.
    set by_pin [dict create]
    foreach entry $plan {
        lassign $entry pin cell count
        set name [get_full_name $pin]
        if {![dict exists $by_pin $name] || [lindex [dict get $by_pin $name] 2] < $count} {
            dict set by_pin $name $entry
        }
    }
    dict for {name entry} $by_pin {
        lassign $entry pin cell count
        for {set k 0} {$k < $count} {incr k} {
            set net [get_nets -of_objects $pin]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name hold_eco_$hold_cells -net_name hold_eco_net_$hold_cells
            incr hold_cells
        }
    }
    set hold_unmended $unmended
    puts "eco_top: hold pass $pass, [dict size $by_pin] pins, $hold_cells delay cells in all,\
          [llength $unmended] endpoints without a pin that bears the delay"
}

unset_dont_use {HB*xp67_ASAP7*}
for {set pass 1} {$pass <= 3} {incr pass} {
    hold_pass $pass $hold_margin $hold_setup_margin
    parasitics
}
set hold_left_func [llength $hold_unmended]
puts "eco_top: func hold repaired, [expr {[clock seconds] - $start}] s"

# Hold in scan shift: the scan_shift mode's case values and its 10 ns clock,
# with the func mode's port budgets, which are the same for hold. A delay
# placed here is checked against setup at that clock only, so the func
# mode is checked again after it.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]
parasitics
for {set pass 1} {$pass <= 2} {incr pass} {
    hold_pass shift$pass $hold_margin $hold_setup_margin
    parasitics
}
set_dont_use {HB*xp67_ASAP7*}
puts "eco_top: shift hold repaired, [expr {[clock seconds] - $start}] s"
set cells_hold [llength [$block getInsts]]

func_mode
parasitics
set handle [open $report a]
puts $handle "\nrepaired, before legalisation and routing (edited nets estimated)"
close $handle
source flow/stage_report.tcl

# ----------------------------------------------------------------------
# Legalisation of the new and resized cells
# ----------------------------------------------------------------------
# A Vt swap keeps the cell's outline and pins, so such a cell keeps its
# place and its wires. Every other cell is locked during legalisation.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    set was [dict get $before $name]
    if {$was ne $master && [footprint $was] ne [footprint $master]} {
        lappend changed $inst
        continue
    }
    if {$was ne $master} {
        incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
puts "eco_top: legalised, [expr {[clock seconds] - $start}] s"

# Every net on an added or resized cell, and every net whose pins changed,
# is taken up and laid again from the incremental global route.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] $net
    }
}
set rewired 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
        incr rewired
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
foreach {net rule} $ndr_nets {
    $net setNonDefaultRule $rule
}
global_connect
puts "eco_top: global route closed, [expr {[clock seconds] - $start}] s"

set handle [open $report a]
puts $handle [format "\n%-28s %10d" "port buffers" $port_buffers]
puts $handle [format "%-28s %s" "ports buffered" [join $port_names " "]]
puts $handle [format "%-28s %10d" "clock nets split" $clock_splits]
puts $handle [format "%-28s %s" "clock nets split, loads" [join $clock_split_nets ", "]]
puts $handle [format "%-28s %10d" "cells from slew repair" [expr {$cells_design - $cells_before_repair}]]
puts $handle [format "%-28s %10d" "cells from setup repair" [expr {$cells_setup - $cells_design}]]
puts $handle [format "%-28s %10d" "hold delay cells" $hold_cells]
puts $handle [format "%-28s %10d" "hold endpoints left, func" $hold_left_func]
puts $handle [format "%-28s %10d" "hold endpoints left, shift" [llength $hold_unmended]]
foreach entry [lrange $hold_unmended 0 19] {
    puts $handle "  left: $entry"
}
puts $handle [format "%-28s %10d" "cells added or resized" [llength $changed]]
puts $handle [format "%-28s %10d" "cells swapped in Vt" $swapped]
puts $handle [format "%-28s %10d" "nets with changed pins" $rewired]
puts $handle [format "%-28s %10d" "nets routed again" [dict size $nets]]
close $handle

# ----------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------
detailed_route \
    -output_drc $build/${eco_output}_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
puts "eco_top: routed, [expr {[clock seconds] - $start}] s"
write_db $build/$eco_output.odb

set violations 0
if {[file exists $build/${eco_output}_drc.rpt]} {
    set handle [open $build/${eco_output}_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set handle [open $report a]
puts $handle [format "%-28s %10d" "router violations" $violations]
puts $handle [format "%-28s %10d s" "run time" [expr {[clock seconds] - $start}]]
close $handle
if {$violations > 0} {
    puts "eco: $violations violations left"
    exit 1
}
