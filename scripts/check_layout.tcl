# ======================================================================
# check_layout.tcl
# Holds the routed slice and top to their layout targets
# ======================================================================
# Usage: openroad -no_splash -exit scripts/check_layout.tcl, with
# LAYOUT_LEVEL (d2d_slice, d2d_adapter or both), SLICE_DB and TOP_DB naming
# other databases than build/d2d_slice/final.odb and build/d2d_adapter/final.odb,
# and HOLD_PREFIX naming the hold buffers (hold).
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level       [setting LAYOUT_LEVEL both]
set slice_file  [setting SLICE_DB build/d2d_slice/final.odb]
set top_file    [setting TOP_DB build/d2d_adapter/final.odb]
set hold_prefix [setting HOLD_PREFIX hold]

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
# The 52% utilization counts macros with the cells, as the slice's outline was
# sized. Placement left the slice at 52%, and the tree, hold repair and timing
# repair only add cells, so the final database is held to 50 to 56%, which
# allows the cell area to grow by 15% after placement.
set utilization_band {50.0 56.0}
set channel_limit    10.0
set slvt_limit       28.0
set hold_limit       10.0
set keep_out         {650 217 680 247}
set keep_out_levels  7
set slice_levels     5
set slice_count      8
set slice_west       5
set slice_pitch      169.776
set slice_south      2.16
set slice_grid       0.432

if {$level ni {d2d_slice d2d_adapter both}} {
    puts "LAYOUT FAIL: LAYOUT_LEVEL is $level, not d2d_slice, d2d_adapter or both"
    exit 1
}

set failures 0

proc fail {message} {
    global failures
    puts "LAYOUT FAIL: $message"
    incr failures
}

# One line a target: verdict, name, figure and limit.
proc judge {name passed figure limit} {
    global failures
    set verdict [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s  %-40s %-22s %s" $verdict $name $figure $limit]
}

proc open_block {file} {
    if {![file exists $file]} {
        puts "LAYOUT FAIL: no database $file"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        puts "LAYOUT FAIL: $file holds no block"
        exit 1
    }
    return [$chip getBlock]
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc um2 {block master} {
    return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

proc overlaps {box west south east north} {
    return [expr {[$box xMin] < $east && [$box xMax] > $west && [$box yMin] < $north && [$box yMax] > $south}]
}

# ----------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------
# Taps, fillers and decaps are physical only and are left out of every count.
# Hold buffers are found by the name that repair_timing -hold gives each buffer
# it inserts, the prefix followed by a number, and by the names of the delay
# cells that the ECO stages place themselves (prefix_eco_N at the top,
# prefix_patch_N in the slice's patch stage).
proc census {block} {
    global hold_prefix
    set census [dict create cells 0 slvt 0 area 0.0 hold 0 hold_area 0.0 macro_area 0.0 blocks {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set census macro_area [expr {[dict get $census macro_area] + [um2 $block $master]}]
            dict lappend census blocks $inst
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set area [um2 $block $master]
        dict incr census cells
        dict set census area [expr {[dict get $census area] + $area}]
        if {[string match *_SL [$master getName]]} {
            dict incr census slvt
        }
        if {[regexp "^${hold_prefix}(_eco_|_patch_)?\[0-9\]+\$" [$inst getName]]} {
            dict incr census hold
            dict set census hold_area [expr {[dict get $census hold_area] + $area}]
        }
    }
    if {[dict get $census cells] == 0} {
        fail "[$block getName] has no standard cell"
        dict set census cells 1
        dict set census area 1.0
    }
    return $census
}

# ----------------------------------------------------------------------
# Wire walk
# ----------------------------------------------------------------------
# Every shape of every signal net's wire is visited once. The walk returns the
# nets that have a wire, the shapes above max_level, and the shapes on
# M1 to M<box_levels> that overlap box (a via counts on both its layers).
proc walk_wires {block max_level box box_levels} {
    lassign $box west south east north
    set routed  0
    set above   {}
    set inside  {}
    set paths   [odb::new_dbWirePathItr]
    set path    [odb::new_dbWirePath]
    set step    [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [odb::dbWirePathShape_shape_get $step]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set low  [[$via getBottomLayer] getRoutingLevel]
                    set high [[$via getTopLayer] getRoutingLevel]
                } else {
                    set low  [[$shape getTechLayer] getRoutingLevel]
                    set high $low
                }
                if {$high > $max_level} {
                    lappend above "[$net getName] on level $high"
                }
                if {$low <= $box_levels && [$shape xMin] < $east && [$shape xMax] > $west &&
                    [$shape yMin] < $north && [$shape yMax] > $south} {
                    lappend inside "[$net getName] at ([um $block [$shape xMin]], [um $block [$shape yMin]]) level $low"
                }
            }
        }
    }
    return [list $routed $above $inside]
}

# Each supply shape as {lowest level, highest level, box}.
proc supply_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set low  [[$via getBottomLayer] getRoutingLevel]
                    set high [[$via getTopLayer] getRoutingLevel]
                } else {
                    set low  [[$box getTechLayer] getRoutingLevel]
                    set high $low
                }
                lappend shapes [list $low $high $box]
            }
        }
    }
    return $shapes
}

proc routing_figure {routed shapes} {
    if {$routed == 0} {
        return "no net routed"
    }
    return "[llength $shapes] shapes, $routed nets"
}

proc first_few {items} {
    set text [join [lrange $items 0 2] ", "]
    if {[llength $items] > 3} {
        append text ", ..."
    }
    return $text
}

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------
if {$level in {d2d_slice both}} {
    puts "slice: $slice_file"
    set slice [open_block $slice_file]
    set slice_census [census $slice]
    if {[$slice getName] ne "d2d_slice"} {
        fail "$slice_file holds [$slice getName], not d2d_slice"
    }

    # Utilization
    set core       [$slice getCoreArea]
    set core_area  [expr {[um $slice [$core dx]] * [um $slice [$core dy]]}]
    set cell_area  [dict get $slice_census area]
    set macro_area [dict get $slice_census macro_area]
    if {[llength [dict get $slice_census blocks]] != 4} {
        fail "[llength [dict get $slice_census blocks]] macros in the slice, planned 4"
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    lassign $utilization_band low high
    judge "slice utilization, macros included" [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%%" $utilization] [format "%.0f to %.0f%% (planned 52%%)" $low $high]
    puts [format "      cells %.0f um2, macros %.0f um2, core %.0f um2, cells over the free core %.1f%%" \
        $cell_area $macro_area $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

    # Threshold voltage and hold buffers
    set share [expr {100.0 * [dict get $slice_census slvt] / [dict get $slice_census cells]}]
    judge "slice SLVT share" [expr {$share <= $slvt_limit}] \
        [format "%.1f%% of %d" $share [dict get $slice_census cells]] [format "at most %.0f%%" $slvt_limit]
    set share [expr {100.0 * [dict get $slice_census hold_area] / $cell_area}]
    judge "slice hold buffers (${hold_prefix}N)" [expr {$share < $hold_limit}] \
        [format "%.1f%%, %d cells" $share [dict get $slice_census hold]] [format "under %.0f%% of cell area" $hold_limit]

    # Routing layers
    lassign [walk_wires $slice $slice_levels {0 0 0 0} 0] routed above inside
    judge "slice signal wires above M$slice_levels" [expr {$routed > 0 && [llength $above] == 0}] \
        [routing_figure $routed $above] "none"
    if {[llength $above]} {
        puts "      [first_few $above]"
    }
    set supply_above 0
    foreach shape [supply_shapes $slice] {
        if {[lindex $shape 1] > $slice_levels} {
            incr supply_above
        }
    }
    judge "slice supply wires above M$slice_levels" [expr {$supply_above == 0}] "$supply_above shapes" "none"
}

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
if {$level in {d2d_adapter both}} {
    puts "top: $top_file"
    set top [open_block $top_file]
    set top_census [census $top]
    if {[$top getName] ne "d2d_adapter"} {
        fail "$top_file holds [$top getName], not d2d_adapter"
    }
    set dbu [$top getDbUnitsPerMicron]

    # Slice origins and orientation
    set slices {}
    foreach inst [dict get $top_census blocks] {
        if {[[$inst getMaster] getName] eq "d2d_slice"} {
            lappend slices $inst
        }
    }
    if {[llength $slices] != $slice_count} {
        fail "[llength $slices] slices at the top, planned $slice_count"
    }
    set misplaced {}
    for {set k 0} {$k < $slice_count} {incr k} {
        set inst [$top findInst u_slice_$k]
        if {$inst eq "NULL"} {
            fail "no instance u_slice_$k"
            continue
        }
        set x [expr {round(($slice_west + $slice_pitch * $k) / $slice_grid) * $slice_grid}]
        lassign [$inst getLocation] inst_x inst_y
        if {[$inst getOrient] ne "R0" || round($x * $dbu) != $inst_x || round($slice_south * $dbu) != $inst_y} {
            lappend misplaced [format "u_slice_%d %s at (%.3f, %.3f)" $k [$inst getOrient] [um $top $inst_x] [um $top $inst_y]]
        }
    }
    judge "slices R0 at planned origins" [expr {[llength $misplaced] == 0}] \
        "[llength $misplaced] of $slice_count off" [format "x = %g + %gk (%.3f grid), y = %.2f" $slice_west $slice_pitch $slice_grid $slice_south]
    foreach line $misplaced {
        puts "      $line"
    }

    # Channels
    set row {}
    foreach inst $slices {
        set box [$inst getBBox]
        lappend row [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
    }
    set row   [lsort -integer -index 0 $row]
    set widest 0.0
    set narrowest ""
    set gaps  {}
    for {set k 1} {$k < [llength $row]} {incr k} {
        lassign [lindex $row [expr {$k - 1}]] west_min west_max west_south west_name
        lassign [lindex $row $k] east_min east_max east_south east_name
        set gap [um $top [expr {$east_min - $west_max}]]
        lappend gaps [format "%.2f" $gap]
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
        if {$west_south != $east_south} {
            fail "$west_name and $east_name are not in one row"
        }
    }
    if {$narrowest eq ""} {
        fail "no channel between slices"
        set narrowest 0.0
    }
    judge "channels between slices" [expr {[llength $gaps] > 0 && $widest <= $channel_limit && $narrowest >= 0}] \
        [format "%.2f um widest" $widest] [format "at most %.0f um, no overlap" $channel_limit]
    puts "      [join $gaps {, }] um"

    # Monitor keep-out
    set keep_out_box [lmap value $keep_out {expr {round($value * $dbu)}}]
    set intruders {}
    foreach inst [$top getInsts] {
        if {[overlaps [$inst getBBox] {*}$keep_out_box]} {
            lappend intruders [$inst getName]
        }
    }
    judge "instances in the keep-out" [expr {[llength $intruders] == 0}] "[llength $intruders]" "none in x 650-680, y 217-247 um"
    if {[llength $intruders]} {
        puts "      [first_few $intruders]"
    }

    lassign [walk_wires $top 9 $keep_out_box $keep_out_levels] routed above inside
    judge "signal shapes in the keep-out, M1 to M7" [expr {$routed > 0 && [llength $inside] == 0}] \
        [routing_figure $routed $inside] "none"
    if {[llength $inside]} {
        puts "      [first_few $inside]"
    }

    set supply_inside 0
    foreach shape [supply_shapes $top] {
        lassign $shape low high box
        if {$low <= $keep_out_levels && [overlaps $box {*}$keep_out_box]} {
            incr supply_inside
        }
    }
    judge "supply shapes in the keep-out, M1 to M7" [expr {$supply_inside == 0}] "$supply_inside shapes" "none"

    # Threshold voltage and hold buffers
    set share [expr {100.0 * [dict get $top_census slvt] / [dict get $top_census cells]}]
    judge "top SLVT share" [expr {$share <= $slvt_limit}] \
        [format "%.1f%% of %d" $share [dict get $top_census cells]] [format "at most %.0f%%" $slvt_limit]
    set share [expr {100.0 * [dict get $top_census hold_area] / [dict get $top_census area]}]
    judge "top hold buffers (${hold_prefix}N)" [expr {$share < $hold_limit}] \
        [format "%.1f%%, %d cells" $share [dict get $top_census hold]] [format "under %.0f%% of cell area" $hold_limit]

    # Slice abstract
    # The top routes M6 and M7 over the slices, so the abstract holds nothing
    # above M5 but supply pins.
    set abstract_above {}
    if {[llength $slices]} {
        set master [[lindex $slices 0] getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > $slice_levels} {
                        lappend abstract_above "pin [$mterm getName] on [$layer getName]"
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $slice_levels} {
                lappend abstract_above "obstruction on [$layer getName]"
            }
        }
    }
    judge "slice abstract above M$slice_levels" [expr {[llength $slices] > 0 && [llength $abstract_above] == 0}] \
        "[llength $abstract_above] pins or obstructions" "none"
    if {[llength $abstract_above]} {
        puts "      [first_few $abstract_above]"
    }
}

# ----------------------------------------------------------------------
# Whole die
# ----------------------------------------------------------------------
# Each slice counts as many times as the top places it.
if {$level eq "both"} {
    set copies [llength $slices]
    set cells  [expr {[dict get $top_census cells] + $copies * [dict get $slice_census cells]}]
    set slvt   [expr {[dict get $top_census slvt] + $copies * [dict get $slice_census slvt]}]
    set area   [expr {[dict get $top_census area] + $copies * [dict get $slice_census area]}]
    set hold   [expr {[dict get $top_census hold_area] + $copies * [dict get $slice_census hold_area]}]
    set share  [expr {100.0 * $slvt / $cells}]
    judge "die SLVT share, $copies slices" [expr {$share <= $slvt_limit}] \
        [format "%.1f%% of %d" $share $cells] [format "at most %.0f%%" $slvt_limit]
    set share  [expr {100.0 * $hold / $area}]
    judge "die hold buffers, $copies slices" [expr {$share < $hold_limit}] \
        [format "%.1f%% of %.0f um2" $share $area] [format "under %.0f%% of cell area" $hold_limit]
} else {
    puts "note  the whole die is judged only with LAYOUT_LEVEL=both"
}

if {$failures > 0} {
    puts "LAYOUT FAIL: $failures failures"
    exit 1
}
puts "LAYOUT PASS"
