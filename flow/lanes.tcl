# ======================================================================
# lanes.tcl
# Bus lanes across the top's strip
# ======================================================================
# Every slot, merge and replay bit of a slice runs the length of its link.
# Placed freely, the bits' registers, gates and repeaters crowd the strip's
# south edge next to the slice pins and converge on one register group, and
# the strip's horizontal tracks overflow there while its upper half stays
# empty (the top route record, sections 18 and 26). Each bit is therefore
# given a lane: every cell of the bit's path is moved to one height, spread
# evenly over the strip, so that its horizontal wire runs there and only its
# drops to the slice pins are vertical. The FDI register of a bit, with the
# gates that feed only it, stands under the bit's own FDI pin.
#
# The script runs twice in place.tcl: after global placement, for the
# registers and gates, and after repair, for the repeaters that repair added.
# A bit's lane follows from its name, so both runs give it the same height.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lane_limit 40

proc lane_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return slice
    }
    set name [$master getName]
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return repeater
    }
    if {[regexp {^(SDF|DFF|ICG)} $name]} {
        return flop
    }
    if {[regexp {^(TAP|TIE)} $name]} {
        return fixed
    }
    return gate
}

proc lane_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {SI SE}} {
            continue
        }
        if {$direction eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc lane_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc lane_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# FDI pin within three cells of a register, backward from D or forward from QN
proc lane_port {flop} {
    foreach {pin direction} {D in QN out} {
        set iterm [$flop findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach bterm [$net getBTerms] {
                    if {[string match fdi_* [$bterm getName]]} {
                        return $bterm
                    }
                }
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    set kind [lane_kind $cell]
                    if {$kind ne "gate" && $kind ne "repeater"} {
                        continue
                    }
                    if {$direction eq "in" && [$load isOutputSignal]} {
                        foreach term [$cell getITerms] {
                            if {[$term isInputSignal]} {
                                lappend next [$term getNet]
                            }
                        }
                    } elseif {$direction eq "out" && [$load isInputSignal]} {
                        lappend next [lane_net $cell out]
                    }
                }
            }
            set nets [lsearch -all -inline -not -exact $next NULL]
        }
    }
    return NULL
}

# ----------------------------------------------------------------------
# Slices by link
# ----------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices [list [lindex [$inst getLocation] 0] $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
    error "lanes: [llength $slices] slices found, 8 expected"
}

# ----------------------------------------------------------------------
# Bit paths
# ----------------------------------------------------------------------
array unset lane_of
array unset members
set components {}
set oversized  0

proc lane_join {key inst} {
    global lane_of members
    set lane_of([$inst getName]) $key
    lappend members($key) $inst
}

foreach slice $slices link {a a a a b b b b} {
    foreach iterm [$slice getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }

        # Slot bus: back through repeaters to the source, then its whole repeater tree
        if {[$iterm isInputSignal] && [string match slot_* $pin]} {
            set source [lane_driver $net]
            while {$source ne "NULL" && [lane_kind $source] eq "repeater"} {
                set source [lane_driver [lane_net $source in]]
            }
            if {$source eq "NULL" || [lane_kind $source] eq "slice"} {
                continue
            }
            set key $link:[$source getName]
            if {[info exists members($key)]} {
                continue
            }
            lappend components $key
            set members($key) {}
            if {[lane_kind $source] eq "flop"} {
                lane_join $key $source
            }
            set todo [list [lane_net $source out]]
            while {[llength $todo]} {
                set todo [lassign $todo current]
                foreach load [$current getITerms] {
                    set cell [$load getInst]
                    if {[$load isOutputSignal] || [lane_kind $cell] ne "repeater"} {
                        continue
                    }
                    if {![info exists lane_of([$cell getName])]} {
                        lane_join $key $cell
                        lappend todo [lane_net $cell out]
                    }
                }
            }
            continue
        }

        # Merge and replay: forward through every cell up to the registers
        if {![$iterm isOutputSignal] || ![regexp {^(merge|replay)_} $pin]} {
            continue
        }
        set found   {}
        set pending {}
        set seen    [dict create]
        set todo    [list $net]
        while {[llength $todo] && [llength $pending] < $lane_limit} {
            set todo [lassign $todo current]
            foreach load [$current getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set cell [$load getInst]
                set kind [lane_kind $cell]
                set name [$cell getName]
                if {$kind eq "slice" || $kind eq "fixed" || [dict exists $seen $name]} {
                    continue
                }
                if {[info exists lane_of($name)]} {
                    if {$lane_of($name) ni $found} {
                        lappend found $lane_of($name)
                    }
                    continue
                }
                dict set seen $name 1
                lappend pending $cell
                if {$kind ne "flop"} {
                    lappend todo [lane_net $cell out]
                }
            }
        }

        # A path that reaches the link's control logic is left to the placer.
        if {[llength $pending] >= $lane_limit} {
            incr oversized
            continue
        }
        if {[llength $found]} {
            set key [lindex $found 0]
            foreach other [lrange $found 1 end] {
                foreach cell $members($other) {
                    lane_join $key $cell
                }
                unset members($other)
                set components [lsearch -all -inline -not -exact $components $other]
            }
        } else {
            set key $link:[$slice getName]/$pin
            lappend components $key
            set members($key) {}
        }
        foreach cell $pending {
            lane_join $key $cell
        }
    }
}

# ----------------------------------------------------------------------
# FDI registers under their pins
# ----------------------------------------------------------------------
# Gates that feed a register's D alone move with it.
set under_pins 0
array unset lane_x
foreach key $components {
    foreach cell $members($key) {
        if {[lane_kind $cell] ne "flop"} {
            continue
        }
        set port [lane_port $cell]
        if {$port eq "NULL"} {
            continue
        }
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set lane_x([$cell getName]) $x
        incr under_pins
        set driver [lane_driver [[$cell findITerm D] getNet]]
        for {set depth 0} {$depth < 2 && $driver ne "NULL"} {incr depth} {
            if {[lane_kind $driver] ni {gate repeater} || [lane_fanout [lane_net $driver out]] != 1} {
                break
            }
            set lane_x([$driver getName]) $x
            if {![info exists lane_of([$driver getName])]} {
                lane_join $key $driver
            }
            set driver [lane_driver [lane_net $driver in]]
        }
    }
}

# ----------------------------------------------------------------------
# Lane heights
# ----------------------------------------------------------------------
# Lanes fill the strip from the slices' halo to the core's north edge, each
# link's paths in name order, spaced by the golden ratio so that neighbouring
# bits lie far apart. Cells in the monitor keep-out's columns step over it,
# 4 um clear of it, outside the margin that the clock stage checks.
lassign [ord::get_core_area] core_west core_south core_east core_north
set slice_north 0
foreach slice $slices {
    set slice_north [expr {max($slice_north, [ord::dbu_to_microns [[$slice getBBox] yMax]])}]
}
set lane_south [expr {$slice_north + 2.5}]
set lane_north [expr {$core_north - 1.0}]

set keep_out {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[ord::dbu_to_microns [$box yMin]] > $slice_north} {
        lappend keep_out [expr {[$box xMin] - 4 * $dbu}] [expr {[$box yMin] - 4 * $dbu}] \
                         [expr {[$box xMax] + 4 * $dbu}] [expr {[$box yMax] + 4 * $dbu}]
    }
}

set moved 0
foreach link {a b} {
    set index 0
    foreach key [lsort -dictionary [lsearch -all -inline -glob $components $link:*]] {
        set fraction [expr {fmod(($index + 0.5) * 0.6180339887, 1.0)}]
        set y [expr {round(($lane_south + $fraction * ($lane_north - $lane_south)) * $dbu)}]
        incr index
        foreach cell $members($key) {
            set x [lindex [$cell getLocation] 0]
            if {[info exists lane_x([$cell getName])]} {
                set x $lane_x([$cell getName])
            }
            set cell_y $y
            foreach {west south east north} $keep_out {
                if {$x > $west && $x < $east && $cell_y > $south && $cell_y < $north} {
                    set cell_y [expr {$cell_y - $south < $north - $cell_y ? $south : $north}]
                }
            }
            $cell setLocation $x $cell_y
            incr moved
        }
    }
}
puts "lanes: [llength $components] bit paths, $moved cells in lanes from $lane_south to $lane_north um"
puts "lanes: $under_pins registers under their FDI pins, $oversized paths left to the placer"
