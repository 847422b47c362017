# ======================================================================
# cts_top.tcl
# Top clock stage: H-tree, own tree, balance, repair
# ======================================================================
set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
set kit    $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set start [clock seconds]

read_db $build/place.odb

# ----------------------------------------------------------------------
# Slice views and clock arrival
# ----------------------------------------------------------------------
# The slice's Liberty view keeps no clock tree arc, so its flops' clock
# arrival behind the clk pin comes from the file written beside the view.
set views [dict create]
set slice_clock [dict create]
foreach corner {SS FF} {
    set view build/d2d_slice/views/d2d_slice_[string tolower $corner]
    if {![file readable $view.lib] || ![file readable $view.clock]} {
        error "no slice view $view.lib with its clock file $view.clock"
    }
    dict set views $corner $view.lib
    set handle [open $view.clock]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\w+)\s+([0-9.]+)$} $line -> key value]} {
            dict set slice_clock $corner $key $value
        }
    }
    close $handle
    foreach key {earliest mean latest} {
        if {![dict exists $slice_clock $corner $key]} {
            error "$view.clock gives no $key arrival"
        }
    }
}
set slice_earliest [dict get $slice_clock SS earliest]
set slice_mean     [dict get $slice_clock SS mean]
set slice_latest   [dict get $slice_clock SS latest]

# ----------------------------------------------------------------------
# Libraries at SS and FF
# ----------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session.
define_corners SS FF
source $kit/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_64x256.lib
    read_liberty -corner $corner [dict get $views $corner]
}

read_sdc constraints/$design.func.sdc
source $kit/setRC.tcl

# The platform's clock wire (51 ohm/um) is far above M6 and M7. Clock nets are
# estimated on them, without credit for the double width, which is pessimistic
# for the tree and a little optimistic for the short leaf nets.
set_wire_rc -clock -layers {M6 M7}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL*}

# ----------------------------------------------------------------------
# H-tree to the slices
# ----------------------------------------------------------------------
source flow/htree.tcl

# ----------------------------------------------------------------------
# Top registers, grouped for balancing
# ----------------------------------------------------------------------
# Each tap's branch (htree.tcl) feeds the clock gates nearest that tap and
# one root for the ungated registers nearest it, so that every group can be
# delayed on its own. Flops keep their names through the tree builder, so
# groups are kept as instance names.
set groups   {}
set cts_nets {}
set k 0
foreach top_net $top_nets {
    set free {}
    foreach iterm [$top_net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            set members {}
            foreach sink [$gated_net getITerms] {
                if {[[$sink getMTerm] getIoType] ne "OUTPUT"} {
                    lappend members [[$sink getInst] getName]
                }
            }
            dict set groups [$inst getName] [list $iterm $members]
            lappend cts_nets [$gated_net getName]
        } else {
            lappend free $iterm
        }
    }
    if {[llength $free]} {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $free {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $free]
        set root [place_buffer htree_free_$k BUFx16f_ASAP7_75t_SL \
                      [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
        connect_input $root $top_net
        set free_net [make_net clk_top_${k}_free]
        connect_output $root $free_net
        set members {}
        foreach iterm $free {
            $iterm disconnect
            $iterm connect $free_net
            lappend members [[$iterm getInst] getName]
        }
        dict set groups htree_free_$k [list [$root findITerm A] $members]
        lappend cts_nets [$free_net getName]
        puts "cts: group htree_free_$k, $count registers"
    }
    incr k
}

global_connect

# ----------------------------------------------------------------------
# Top's own tree
# ----------------------------------------------------------------------
# Only the listed nets get a tree, so the H-tree above them stays as built.
# Leaves start at BUFx8 in clusters of 12 to keep the register pins' slew
# under 60 ps at SS, which BUFx4 leaves missed (104 ps). The tree's own
# non-default rule is left off because repair after it stops on it
# (ODB-0445); the H-tree keeps its rule.
# Every buffer below the H-tree is SLVT, as in the slice's own tree, so that
# the top's registers stay among the slice's flops at FF too. With LVT here
# they were balanced at SS but 76 ps early at FF, and the slices' RDI inputs
# missed hold by 57 ps.
clock_tree_synthesis -clk_nets $cts_nets \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable \
    -sink_clustering_size 12 -sink_clustering_max_diameter 30 -apply_ndr none -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: tree built, [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------
# Clock slew at register pins
# ----------------------------------------------------------------------
# A register left with a slow clock pin on an upper-level net moves to the
# nearest leaf buffer of its own group. Where that leaf is more than 30 um
# away, as for the per-slice reset flops, a leaf buffer of its own is placed
# beside the register instead, fed from the same net, so that it keeps the
# depth of the other leaves.
set leaf_reach 30.0
# Register names are taken from the groups, as the database spells them,
# since the timer's names lose the escapes of bus brackets.
set group_of [dict create]
set slow_pins {}
dict for {group entry} $groups {
    foreach name [lindex $entry 1] {
        dict set group_of $name $group
        set pin [sta::find_pin $name/CLK]
        if {$pin ne "NULL" && $pin ne "" && [get_property $pin slew_max] > 50.0} {
            lappend slow_pins $name
        }
    }
}
set leaves [dict create]
if {[llength $slow_pins]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set group  ""
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[dict exists $group_of $name]} {
                set group [dict get $group_of $name]
            }
        }
        if {$driver ne "" && $group ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            dict lappend leaves $group $net
        }
    }
}
foreach name $slow_pins {
    set group [dict get $group_of $name]
    if {![dict exists $leaves $group]} {
        puts "cts: no leaf net for $name in $group"
        continue
    }
    set inst  [$block findInst $name]
    set iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set nearest ""
    set distance 1e12
    foreach net [dict get $leaves $group] {
        if {$net eq [$iterm getNet]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [[$other getInst] getLocation] bx by
                set d [expr {abs($bx - $x) + abs($by - $y)}]
                if {$d < $distance} {
                    set distance $d
                    set nearest $net
                }
            }
        }
    }
    if {$nearest ne "" && [um $distance] <= $leaf_reach} {
        $iterm disconnect
        $iterm connect $nearest
        puts [format "cts: %s moved to %s, %.1f um away" $name [$nearest getName] [um $distance]]
    } else {
        set index [lsearch -exact $slow_pins $name]
        set net [$iterm getNet]
        set buffer [place_buffer htree_leaf_$index BUFx8_ASAP7_75t_SL [um $x] [expr {[um $y] + 0.3}]]
        $iterm disconnect
        connect_input $buffer $net
        set leaf [make_net clk_top_leaf_$index]
        connect_output $buffer $leaf
        $iterm connect $leaf
        puts "cts: leaf buffer for $name"
    }
}
if {[llength $slow_pins]} {
    global_connect
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Arrival queries
# ----------------------------------------------------------------------
# With both corners loaded a pin's late arrival is the one at SS.
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tap_arrivals {} {
    set arrivals {}
    foreach k {0 1 2 3 4 5 6 7} {
        foreach sink [[[ord::get_db_block] findNet clk_htree_tap_$k] getITerms] {
            if {[[[$sink getInst] getMaster] isBlock]} {
                lappend arrivals [late_arrival [get_pins [[$sink getInst] getName]/clk]]
            }
        }
    }
    return $arrivals
}

proc tap_reference {} {
    return [mean [tap_arrivals]]
}

# Flop names hold bus brackets, which get_pins would read as a pattern, and a
# pattern search over the whole top for each flop takes minutes.
proc clock_pin {name} {
    return [sta::find_pin $name/CLK]
}

proc group_arrival {members} {
    set arrivals {}
    foreach name $members {
        lappend arrivals [late_arrival [clock_pin $name]]
    }
    return [mean $arrivals]
}

# ----------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------
# A group's chain stands between its branch net and its input pin, the
# newest stage next to the pin.
set delay_cell BUFx4_ASAP7_75t_SL
set chains [dict create]

proc add_stage {group iterm} {
    global delay_cell chains
    set block [ord::get_db_block]
    set net  [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set index 0
    while {[$block findInst htree_delay_${group}_$index] ne "NULL"} {
        incr index
    }
    set buffer [place_buffer htree_delay_${group}_$index $delay_cell [um $x] [expr {[um $y] + 0.3}]]
    $iterm disconnect
    connect_input $buffer $net
    set net [make_net clk_htree_delay_${group}_$index]
    connect_output $buffer $net
    $iterm connect $net
    dict lappend chains $group $buffer
}

proc remove_stage {group iterm} {
    global chains
    set chain  [dict get $chains $group]
    set buffer [lindex $chain end]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $iterm connect $input
    dict set chains $group [lrange $chain 0 end-1]
}

# ----------------------------------------------------------------------
# Balance to the slices
# ----------------------------------------------------------------------
# Every group's mean arrival is brought to the slices' mean flop arrival,
# so that the top's registers stand amid the slices' flops and the port
# budgets, which count from the top's mean, agree with the slice's own.
# Each round measures the groups afresh and adds or removes whole stages at
# the stage delay measured on that group's own chain, and a last pass picks
# the size of each chain's last stage for the final ps.
set balance_log {}
set target [expr {[tap_reference] + $slice_mean}]
dict for {group entry} $groups {
    dict set chains $group {}
}

# All groups are measured before any chain changes, since a new stage leaves
# the common branch net without parasitics until the next estimate.
set stage_guess 26.0
set previous [dict create]
for {set round 1} {$round <= 5} {incr round} {
    set arrivals [dict create]
    dict for {group entry} $groups {
        dict set arrivals $group [group_arrival [lindex $entry 1]]
    }
    set moved 0
    dict for {group entry} $groups {
        set iterm   [lindex $entry 0]
        set arrival [dict get $arrivals $group]
        set early   [expr {$target - $arrival}]
        set length  [llength [dict get $chains $group]]
        set stage   $stage_guess
        if {[dict exists $previous $group]} {
            lassign [dict get $previous $group] last_arrival last_stages
            if {$last_stages != 0} {
                set stage [expr {max(10.0, ($arrival - $last_arrival) / $last_stages)}]
            }
        }
        set stages [expr {int(round($early / $stage))}]
        set stages [expr {max($stages, -$length)}]
        dict set previous $group [list $arrival $stages]
        lappend balance_log [format "%-6s %-22s %8.1f %8.1f %6.1f %4d" $round $group $arrival $early $stage $stages]
        puts "balance [lindex $balance_log end]"
        for {set k 0} {$k < $stages} {incr k} {
            add_stage $group $iterm
        }
        for {set k 0} {$k < -$stages} {incr k} {
            remove_stage $group $iterm
        }
        if {$stages != 0} {
            set moved 1
        }
    }
    global_connect
    estimate_parasitics -placement
    set target [expr {[tap_reference] + $slice_mean}]
    if {!$moved} {
        break
    }
}

# Fine step: each chain's last stage is tried at every size and the size
# whose group lands nearest the target is kept. Each size needs a new
# estimate, since a swap drops the parasitics of the nets on that cell.
set fine_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set best [dict create]
foreach cell $fine_cells {
    set master [[ord::get_db] findMaster $cell]
    dict for {group chain} $chains {
        if {[llength $chain]} {
            [lindex $chain end] swapMaster $master
        }
    }
    estimate_parasitics -placement
    dict for {group chain} $chains {
        if {![llength $chain]} {
            continue
        }
        set error [expr {abs($target - [group_arrival [lindex [dict get $groups $group] 1]])}]
        if {![dict exists $best $group] || $error < [lindex [dict get $best $group] 1]} {
            dict set best $group [list $master $error]
        }
    }
}
dict for {group choice} $best {
    [lindex [dict get $chains $group] end] swapMaster [lindex $choice 0]
}
estimate_parasitics -placement
dict for {group entry} $groups {
    set arrival [group_arrival [lindex $entry 1]]
    set size [expr {[dict exists $best $group] ? [[lindex [dict get $best $group] 0] getName] : "-"}]
    lappend balance_log [format "%-6s %-22s %8.1f %8.1f %6s %4d  last %s" fine $group $arrival \
                             [expr {$target - $arrival}] - [llength [dict get $chains $group]] $size]
    puts "balance [lindex $balance_log end]"
}
puts "cts: balanced, [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------
# The fine step can widen a stage into its neighbour, so the stages are
# legalized with the other cells.
foreach chain [dict values $chains] {
    foreach buffer $chain {
        $buffer setPlacementStatus PLACED
    }
}
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------
set report $build/cts_clock.rpt
set handle [open $report w]
puts $handle "H-tree plan (um)"
dict for {key value} $htree_plan {
    puts $handle [format "  %-10s %s" $key $value]
}

puts $handle "\nTree buffers, except delay stages (um)"
set delay_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match htree_delay_* $name]} {
        incr delay_count
        continue
    }
    if {![string match htree_* $name]} {
        continue
    }
    set box [$inst getBBox]
    puts $handle [format "  %-26s %-22s %8.2f %8.2f" $name [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]]]
}
puts $handle "  delay stages               $delay_count"

puts $handle "\nTaps at SS (ps)"
set inputs {}
foreach k {0 1 2 3 4 5 6 7} arrival [tap_arrivals] {
    set input [late_arrival [get_pins htree_tap_$k/A]]
    lappend inputs $input
    puts $handle [format "  u_slice_%d  buffer input %8.1f   clk pin %8.1f" $k $input $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$inputs] - [tcl::mathfunc::min {*}$inputs]}]
puts $handle [format "  tap buffer inputs %8.1f to %8.1f, spread %.1f (limit 15)" \
                  [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] $spread]
set taps [tap_arrivals]
puts $handle [format "  slice clk pins    %8.1f to %8.1f, mean %.1f" \
                  [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] [mean $taps]]
puts $handle [format "  slice flops       clk + %.1f to %.1f, mean %.1f" $slice_earliest $slice_latest $slice_mean]

puts $handle "\nBalancing (ps): round, group, arrival, early by, stage delay, stages"
foreach line $balance_log {
    puts $handle "  $line"
}
puts $handle [format "  target %.1f = mean slice clk pin + mean slice flop %.1f" $target $slice_mean]

# Top registers exactly, slices as clk pin plus their own arrival
set latest   -1e9
set earliest 1e9
set worst_slew 0.0
set top_pins 0
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "d2d_slice"} {
        continue
    }
    set arrival [late_arrival $pin]
    lappend arrivals $arrival
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    incr top_pins
}
set top_latest   $latest
set top_earliest $earliest
set slice_first [expr {[tcl::mathfunc::min {*}$taps] + $slice_earliest}]
set slice_last  [expr {[tcl::mathfunc::max {*}$taps] + $slice_latest}]
set latest      [expr {max($latest, $slice_last)}]
set earliest    [expr {min($earliest, $slice_first)}]
puts $handle "\nInsertion and skew at SS, late arrivals (ps)"
puts $handle [format "  top registers      %6d pins  %8.1f to %8.1f, mean %.1f" $top_pins $top_earliest $top_latest [mean $arrivals]]
puts $handle [format "  slice flops        %6d pins  %8.1f to %8.1f, mean %.1f" \
                  [expr {8 * [dict get $slice_clock SS flops]}] $slice_first $slice_last [expr {[mean $taps] + $slice_mean}]]
puts $handle [format "  insertion          %8.1f   (limit 595)" $latest]
puts $handle [format "  skew               %8.1f   (limit 100)" [expr {$latest - $earliest}]]
puts $handle [format "  top clock slew     %8.1f   (limit 60)" $worst_slew]

# With both corners loaded a pin's early arrival is the one at FF. The
# slices' flops stand behind their clk pins by the FF view's mean, a late
# arrival, so the comparison is an estimate.
set ff_top {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "d2d_slice"} {
        lappend ff_top [get_property $pin arrival_min_rise]
    }
}
set ff_taps {}
foreach k {0 1 2 3 4 5 6 7} {
    foreach sink [[$block findNet clk_htree_tap_$k] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
            lappend ff_taps [get_property [get_pins [[$sink getInst] getName]/clk] arrival_min_rise]
        }
    }
}
set ff_slice [expr {[mean $ff_taps] + [dict get $slice_clock FF mean]}]
puts $handle "\nTop registers against the slices' flops at FF, early arrivals (ps)"
puts $handle [format "  top registers mean %8.1f" [mean $ff_top]]
puts $handle [format "  slice flops mean   %8.1f   (clk pins %.1f + %.1f)" $ff_slice [mean $ff_taps] [dict get $slice_clock FF mean]]
puts $handle [format "  top minus slices   %8.1f   (at SS %.1f)" [expr {[mean $ff_top] - $ff_slice}] \
                  [expr {[mean $arrivals] - [mean $taps] - $slice_mean}]]
close $handle

# ----------------------------------------------------------------------
# Tree placement check
# ----------------------------------------------------------------------
# No clock buffer may stand in the keep-out or on a slice. The rows under
# the slices hold the RDI port cells and some logic, so only buffers that
# drive a clock net count.
set misplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $forbidden {
        if {[boxes_overlap $cell_box $other]} {
            puts "misplaced buffer [$inst getName]"
            incr misplaced
        }
    }
}
set handle [open $report a]
puts $handle "\nBuffers in the keep-out or on a slice: $misplaced"
close $handle
if {$misplaced} {
    error "$misplaced buffers in the keep-out or on a slice"
}
puts "cts: clock report written, [expr {[clock seconds] - $start}] s"
write_db $build/cts_tree.odb

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is judged at SS and hold at FF.
proc scene_slack {scene side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
proc summary {label} {
    return [format "%-16s setup SS %8.1f ps   TNS SS %10.1f ps   hold FF %8.1f ps" $label \
                [scene_slack SS max] [sta::time_sta_ui [sta::total_negative_slack_scene [sta::find_scene SS] max]] \
                [scene_slack FF min]]
}

set timing_report $build/cts_timing.rpt
set handle [open $timing_report w]
puts $handle [summary "before repair"]
close $handle
report_checks -path_delay max -scenes SS -format end -group_path_count 3 >> $timing_report
report_checks -path_delay min -scenes FF -format end -group_path_count 3 >> $timing_report

# The H-tree and the balancing stages stay as built.
set_dont_touch [get_cells htree_*]

# Scan enable and mode are freed, as in the slice's clock stage, so that their
# nets get buffers. Under the SDC's case analysis repair_design leaves a
# constant net alone: in run top13 scan_en drove 9.6 pF unbuffered (over a
# hundred times its limit) and the gates at the chain ends up to 285 fF, with
# slews far beyond the limit at the flops' SE pins.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design
puts "cts: design repaired, [expr {[clock seconds] - $start}] s"

# scan_mode gates both ends of every top chain, which span the die, and the
# slices' scan inputs; freed, those paths took 2.4 ns and repair worked on
# them at the functional clock (run top14a: setup -1,118.5 ps at
# u_slice_7/scan_in[1]). It is held at 0 again for timing repair, which then
# sees the shift paths inside the chains through the free scan_en.
set_case_analysis 0 [get_ports scan_mode]

set cells_before [llength [$block getInsts]]
# Setup passes are bounded, since with both corners loaded an iteration
# takes about half a second and the first passes gain most. An iteration
# limit (-max_iterations 120) stopped the tool on an assertion of its ECO
# journal (odb::dbJournal, signal 6) on the views of slice run 10.
repair_timing -setup -repair_tns 20 -max_passes 2
puts "cts: setup repaired, [expr {[clock seconds] - $start}] s"
set cells_setup [llength [$block getInsts]]

# The RDI data inputs of the slices are setup-critical, and hold buffers on
# them cost setup at SS. Their nets are kept out of hold repair, which must
# also leave every other path 10 ps of setup.
set rdi_nets [get_nets -of_objects [get_pins u_slice_*/rdi_pl_data*]]
set_dont_touch $rdi_nets
repair_timing -hold -setup_margin 10 -hold_margin 5 -max_buffer_percent 8 -max_passes 4
unset_dont_touch $rdi_nets
puts "cts: hold repaired, [expr {[clock seconds] - $start}] s"
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

set handle [open $timing_report a]
puts $handle [summary "after repair"]
puts $handle "[expr {$cells_setup - $cells_before}] cells from setup repair, $hold_buffers hold buffers"
close $handle
report_clock_skew -setup -scenes SS >> $timing_report
report_clock_skew -hold -scenes FF >> $timing_report
foreach scene {SS FF} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5 >> $timing_report
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5 >> $timing_report
}
report_checks -path_delay max -scenes SS >> $timing_report
report_checks -path_delay min -scenes FF >> $timing_report

set handle [open $timing_report a]
puts $handle [format "\nRun time %d s" [expr {[clock seconds] - $start}]]
close $handle

write_db $build/cts.odb
