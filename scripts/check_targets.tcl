# ======================================================================
# check_targets.tcl
# Holds the placed slice to its floorplan and scan targets
# ======================================================================
# Usage: openroad -exit scripts/check_targets.tcl, with TARGETS_DB naming
# another database than build/d2d_slice/place.odb.
set database [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "build/d2d_slice/place.odb"}]
if {![file exists $database]} {
    puts "TARGETS FAIL: no database $database"
    exit 1
}
read_db $database

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "TARGETS FAIL: $message"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------
set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 160.0) > 0.01 || abs($die_height - 160.0) > 0.01} {
    fail "die is $die_width x $die_height um, planned 160 x 160 um"
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if {$utilization < 49.0 || $utilization > 55.0} {
    fail [format "utilization %.1f%% is outside 52%% +- 3" $utilization]
}

# ----------------------------------------------------------------------
# Memory columns
# ----------------------------------------------------------------------
set core_west  [um [$core xMin]]
set core_east  [um [$core xMax]]
set core_south [um [$core yMin]]
if {[llength $macros] != 4} {
    fail "[llength $macros] macros, planned 4"
}
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set west   [um [$box xMin]]
    set east   [um [$box xMax]]
    set south  [um [$box yMin]]
    if {[string match *retry* $name]} {
        if {$orient ne "MY"} { fail "$name is $orient, retry macros are MY" }
        if {$west - $core_west > 1.0} { fail "$name stands [expr {$west - $core_west}] um off the west edge" }
    } elseif {[string match *rx_checker* $name]} {
        if {$orient ne "R0"} { fail "$name is $orient, landing macros are R0" }
        if {$core_east - $east > 1.0} { fail "$name stands [expr {$core_east - $east}] um off the east edge" }
    } else {
        fail "$name belongs to neither buffer"
    }
    if {$south < $core_south || $south > $core_south + 50.0} {
        fail "$name stands at y = $south um, columns start on the core's south edge"
    }
    set column [expr {[string match *retry* $name] ? "retry" : "landing"}]
    if {![info exists lowest($column)] || $south < $lowest($column)} {
        set lowest($column) $south
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
}

foreach column [array names lowest] {
    if {$lowest($column) - $core_south > 1.1} {
        fail "the $column column starts [expr {$lowest($column) - $core_south}] um above the core's south edge"
    }
}

# ----------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------
# RDI pins keep between the columns, whose macros stand on the south edge.
set columns_west 36.0
set columns_east 124.0
set middle [expr {$die_width / 2.0}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        continue
    }
    set box   [[lindex $pins 0] getBBox]
    set x     [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set y     [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5}} {
        fail "$name is on $layer, slice pins stay on M2 to M5"
    }
    set north [expr {$y > $die_height - 1.0}]
    set south [expr {$y < 1.0}]
    if {[string match rdi_* $name]} {
        if {!$south} { fail "$name is not on the south edge" }
        if {$x < $columns_west || $x > $columns_east} { fail "$name stands under a memory column" }
    } elseif {!$north} {
        fail "$name is not on the north edge"
    } elseif {[string match slot_* $name] && $x > $middle} {
        fail "$name is over the east half"
    } elseif {[string match merge_* $name] && $x < $middle} {
        fail "$name is over the west half"
    }
}

# ----------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
                fail "[$net getName] has a wire on [$layer getName], above M5"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each chain is followed from scan_in[k] through SI and QN, and through any
# buffer or inverter placement added, to scan_out[k].
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
if {[dict size $flops] == 0} {
    fail "no scan flop"
}

for {set chain 0} {$chain < 4} {incr chain} {
    # Bus ports keep their bits' plain names, split ports the escaped ones.
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        set input [$block findBTerm "scan_in\\\[$chain\\\]"]
    }
    if {$input eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net    [$input getNet]
    set length 0
    set ended  0
    while {$net ne "NULL" && $length <= [dict size $flops] + 1} {
        set output_port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in [list "scan_out\[$chain\]" "scan_out\\\[$chain\\\]"]} {
                set output_port $bterm
            }
        }
        if {$output_port ne ""} {
            set ended 1
            break
        }
        set step ""
        foreach iterm [next_loads $net] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {[string match SDFH* $cell] && $pin eq "SI"} {
                set step [$inst findITerm QN]
                dict incr flops [$inst getName]
                incr length
                break
            }
            if {[regexp {^(BUF|INV|HB)} $cell]} {
                set step [$inst findITerm Y]
                break
            }
        }
        if {$step eq ""} {
            break
        }
        set net [$step getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\] (after $length flops)"
    }
    puts "chain $chain: $length flops"
}
dict for {name count} $flops {
    if {$count != 1} {
        fail "$name is in $count chains"
        break
    }
}

if {$failures > 0} {
    puts "TARGETS FAIL: $failures failures"
    exit 1
}
puts "TARGETS PASS"
