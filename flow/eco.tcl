# ======================================================================
# eco.tcl
# Timing repair on the routed database, extracted
# ======================================================================
# The stage runs three rounds. The first repairs the routed database
# (route.odb) and writes eco1.odb; the second, with ECO_ROUND=2, extracts that,
# splits the late clock branches and repairs what its new wires left
# (eco2.odb); the third, with ECO_ROUND=3, extracts that and repairs timing
# once more on the new clock arrivals (eco.odb).
set round [expr {[info exists env(ECO_ROUND)] ? $env(ECO_ROUND) : 1}]
set last_round 3
set eco_input  [expr {$round == 1 ? "route" : "eco[expr {$round - 1}]"}]
set eco_output [expr {$round == $last_round ? "eco" : "eco$round"}]
read_db $env(BUILD_DIR)/$eco_input.odb
source flow/corners.tcl
source $kit/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL*}

if {$design eq "d2d_slice"} {
    set_routing_layers -signal M2-M5 -clock M4-M5
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

set block [ord::get_db_block]
set report $build/${eco_output}_timing.rpt

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------
# The extractor drops the router's patches, and this session writes the
# database, so route.odb is extracted in a second session of its own.
if {[info exists env(ECO_EXTRACT)]} {
    # Cuts take the kit's resistance in ohms, as in the final stage.
    set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cuts {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/eco_before.spef
    exit
}
# A router started afresh on the routed database can find no access point on
# a pin that the route stage reached (DRT-1231 on one scan-enable pin of the
# slice, run 10), and stops. A router called again after such a stop starts
# from the half-done pass (run 10: 2,619 violations carried into the second
# call, 2,620 left after six passes). So sessions of their own route the
# database first, each with the wires of the nets found so far taken up, and
# note every pin they stop on; the nets of those pins are laid again below.
proc pin_net {block pin} {
    if {[string match PIN/* $pin]} {
        return [[$block findBTerm [string range $pin 4 end]] getNet]
    }
    return [[$block findITerm $pin] getNet]
}
if {[info exists env(ECO_ACCESS)]} {
    set block [ord::get_db_block]
    foreach pin [split $env(ECO_SKIP_PINS) ,] {
        if {$pin ne ""} {
            set wire [[pin_net $block $pin] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 1 -verbose 1} message]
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
    }
    set handle [open $build/eco_access.txt w]
    puts $handle [join $pins \n]
    close $handle
    exit
}
file delete $build/eco_before.spef
exec env ECO_EXTRACT=1 openroad -no_splash -exit [info script] >@ stdout 2>@ stderr

file delete $build/eco_access.txt
set access_pins {}
for {set attempt 1} {$attempt <= 5} {incr attempt} {
    exec env ECO_ACCESS=1 ECO_SKIP_PINS=[join $access_pins ,] openroad -no_splash -exit [info script] \
        >@ stdout 2>@ stderr
    set handle [open $build/eco_access.txt]
    set found [string trim [read $handle]]
    close $handle
    if {$found eq ""} {
        break
    }
    lappend access_pins {*}[split $found \n]
    if {$attempt == 5} {
        error "eco: the router still stops on pins without access: $access_pins"
    }
}

proc read_extracted {} {
    global build
    foreach corner {SS FF} {
        read_spef -corner $corner $build/eco_before.spef
    }
}

# Nets that repair changes are estimated from placement, and the rest keep
# their extraction, so the estimate comes first and the SPEF over it.
estimate_parasitics -placement
read_extracted
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
read_extracted

set handle [open $report w]
puts $handle "routed, extracted, before repair"
close $handle
source flow/stage_report.tcl

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Every placed cell is locked, so detailed placement moves only the cells
# that repair adds or resizes.
# The masters of all cells and the pins of all signal nets are noted, so that
# the nets whose pins repair changes (added cells, pin swaps) are found.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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

global_route -start_incremental

# ----------------------------------------------------------------------
# Port registers' clock arrival
# ----------------------------------------------------------------------
# The specification holds the registers on port paths within 5% of the period
# of the mean clock arrival, at every corner; the stage reports that figure
# before and after repair. A split of the late clock branches was tried on
# run 10 (each branch buffer above a late port register copied at the centre
# of its far loads): placement parasitics promised 39.5 ps, but the routed
# copies' input wires made it 51.2 ps against 49.6 ps, so it was dropped.
proc port_registers {} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ne "clk"} {
            lappend inputs $port
        }
    }
    set found [dict create]
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e30] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            dict set found [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                      -endpoint_path_count 100000 -unique_paths_to_endpoint -slack_max 1e30] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            dict set found [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    return $found
}

# Returns {corner {worst_offset register}} and the port registers' clock pins
# whose latency lies more than limit after the mean, at any corner.
proc port_skew {ports limit} {
    lassign [::clock_arrival::measure clk] name pins means
    set worst [dict create]
    set late [dict create]
    dict for {pin corners} $pins {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $ports $cell]} {
            continue
        }
        dict for {corner time} $corners {
            set offset [expr {($time - [dict get $means $corner]) * 1e12}]
            if {![dict exists $worst $corner] || abs($offset) > abs([lindex [dict get $worst $corner] 0])} {
                dict set worst $corner [list $offset $cell]
            }
            if {$offset > $limit} {
                dict set late [get_full_name $pin] $pin
            }
        }
    }
    return [list $worst [dict values $late]]
}

# The first round keeps the sequence of commit b6d0665, so only the later
# rounds measure.
set port_skew_limit 44.4
set skew_before {}
if {$round > 1} {
    set ports [port_registers]
    lassign [port_skew $ports $port_skew_limit] skew_before late_pins
}

# In run 11 one BUFx16f below the clock gate of the transmit stage rows drove
# 15 leaf buffers over 27 x 56 um. The extracted wire to the farthest took
# 47.7 ps (161 ps of slew at the leaf's input), so the port registers at the
# branch's north and south ends stood up to 50 ps after the mean. In the
# second round, the leaves above port registers more than 35 ps late are
# taken off such a branch and
# grouped by the side of the branch buffer on which they lie (north, south,
# east or west); each group gets a copy of the branch buffer beside it, on the
# same input, so that each wire carries only part of the load. A copy placed
# at the centre of its group instead (run 10) read worse once routed, since
# its own input wire was long. The nets whose pins change are laid again
# below, with the others.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc clock_buffer {inst} {
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    return [expr {[[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"}]
}
set clock_splits 0
set clock_leaves_moved 0
if {$round == 2} {
    lassign [port_skew $ports 35.0] unused early_late_pins
    set groups [dict create]
    foreach pin $early_late_pins {
        set leaf [driver_inst [[sta::sta_to_db_pin $pin] getNet]]
        if {![clock_buffer $leaf]} {
            continue
        }
        set load [$leaf findITerm A]
        set branch [driver_inst [$load getNet]]
        if {![clock_buffer $branch]} {
            continue
        }
        lassign [$branch getLocation] bx by
        lassign [$leaf getLocation] lx ly
        set dx [expr {$lx - $bx}]
        set dy [expr {$ly - $by}]
        if {abs($dy) >= abs($dx)} {
            set side [expr {$dy < 0 ? "south" : "north"}]
        } else {
            set side [expr {$dx < 0 ? "west" : "east"}]
        }
        dict set groups [$branch getName] $side [$leaf getName] $load
    }
    dict for {name sides} $groups {
        set branch [$block findInst $name]
        set input [[$branch findITerm A] getNet]
        lassign [$branch getLocation] bx by
        dict for {side leaves} $sides {
            set copy [odb::dbInst_create $block [$branch getMaster] clkbuf_split_$clock_splits]
            set net [odb::dbNet_create $block clknet_split_$clock_splits]
            $net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $net
            dict for {leaf load} $leaves {
                $load disconnect
                $load connect $net
                incr clock_leaves_moved
            }
            $copy setLocation $bx $by
            $copy setPlacementStatus PLACED
            puts "eco: $name split, [dict size $leaves] leaves to the $side on clkbuf_split_$clock_splits"
            incr clock_splits
        }
    }
}
# Nets changed outside the resizer leave its parasitics in a state that it
# refuses (EST-0104), so all nets are estimated again and the extraction read
# over them; the new and changed clock nets keep the estimate where the
# extraction lacks them.
if {$clock_splits > 0} {
    estimate_parasitics -placement
    read_extracted
}

# The later rounds repair slew on the extracted nets. Repair estimates nets
# from placement, so a net that the router laid long keeps its slew (run 10:
# 18 pins at SS over the 320 ps limit, worst 415 ps, among them a BUFx16f
# with 22 ps at its output and 335 ps at four loads). A load that the
# extraction puts over 290 ps gets a buffer halfway between its driver and
# the net's slow loads.
set slew_report ""
if {$round > 1} {
    set_max_transition 290 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
}
set slow_nets [dict create]
foreach {match name} [regexp -all -line -inline {^(\S+)\s+290\.00\s+\S+\s+\S+ \(VIOLATED\)} $slew_report] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        continue
    }
    dict lappend slow_nets [get_full_name $net] $pin
}
set split_nets 0
dict for {name pins} $slow_nets {
    set driver [sta::sta_to_db_pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
    lassign [$driver getAvgXY] found dx dy
    set sx 0
    set sy 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x [ord::dbu_to_microns [expr {($dx + $sx / [llength $pins]) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $sy / [llength $pins]) / 2}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
        -location [list $x $y] -buffer_name slew_eco_$split_nets -net_name slew_eco_net_$split_nets
    incr split_nets
}
# Setup is repaired by Vt swaps alone, which keep every cell's outline, pins
# and wires. Run 9 also sized and cloned, and the 376 nets laid again left
# the router 2,678 violations. On run 10 a variant that also swapped pins and
# sized up laid 142 nets again and read -48.0 ps after extraction, against
# -33.8 ps with Vt swaps alone; another that repaired slew everywhere (449
# buffers, 1,069 nets laid again) read -56.3 ps.
repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes 20 -sequence vt_swap \
    -skip_pin_swap -skip_last_gasp
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
set_dont_use {HB*xp67_ASAP7*}

# A Vt swap keeps the cell's outline and pins (the kit's three Vt layouts
# differ only in their implant layers), so such a cell keeps its place and its
# wires. Only cells added or resized move and have their nets laid again.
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

# The wires of every net on an added or resized cell, and of every net whose
# pins changed (a pin swap keeps the cell but moves its nets), are taken up,
# and the router lays them again from the incremental global route.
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
foreach pin $access_pins {
    set net [pin_net $block $pin]
    dict set nets [$net getName] $net
}
# In the later rounds the nets that the previous round's markers name are
# laid again too (run 10: one M4 short of a net at an SRAM pin, left by the
# route stage and by the first round).
set marked 0
set markers $build/${eco_input}_drc.rpt
if {$round > 1 && [file exists $markers]} {
    set handle [open $markers]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: $markers names net $name, which the database does not hold"
        }
        if {[$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr marked
        }
    }
    close $handle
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

set handle [open $report a]
puts $handle [format "\n%-28s %10d" "cells added or resized" [llength $changed]]
puts $handle [format "%-28s %10d" "cells swapped in Vt" $swapped]
puts $handle [format "%-28s %10d" "nets with changed pins" $rewired]
puts $handle [format "%-28s %10d" "pins without access" [llength $access_pins]]
puts $handle [format "%-28s %10d" "nets of route markers" $marked]
puts $handle [format "%-28s %10d" "long nets split for slew" $split_nets]
puts $handle [format "%-28s %10d" "clock branch copies" $clock_splits]
puts $handle [format "%-28s %10d" "clock leaves moved" $clock_leaves_moved]
dict for {corner worst} $skew_before {
    puts $handle [format "%-28s %10.2f ps  %s" "port skew $corner before" {*}$worst]
}
set skew_after {}
if {$round > 1} {
    lassign [port_skew $ports $port_skew_limit] skew_after late_after
}
dict for {corner worst} $skew_after {
    puts $handle [format "%-28s %10.2f ps  %s" "port skew $corner after" {*}$worst]
}
puts $handle [format "%-28s %10d" "nets routed again" [dict size $nets]]
close $handle

# ----------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------
# The nets laid again are few, so ten passes are cheap; violations left over
# stand in the round's own marker file (eco1_drc.rpt, eco2_drc.rpt or eco_drc.rpt).
detailed_route \
    -output_drc $build/${eco_output}_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1

write_db $build/$eco_output.odb

set violations 0
if {[file exists $build/${eco_output}_drc.rpt]} {
    set handle [open $build/${eco_output}_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set handle [open $report a]
puts $handle [format "%-28s %10d" "router violations" $violations]
close $handle
# A round's markers go to the next round, and the last round's fail the stage.
if {$violations > 0 && $round == $last_round} {
    puts "eco: $violations violations left"
    exit 1
}
