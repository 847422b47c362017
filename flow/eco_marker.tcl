# ======================================================================
# eco_marker.tcl
# Reroute of nets shorted into an SRAM's pin edge
# ======================================================================
set build $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_db $build/eco.odb
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Marker nets
# ----------------------------------------------------------------------
# Only a net that a marker shorts into a macro is taken up. Its neighbours
# in the markers are victims whose own wires are legal.
set markers ""
if {[file exists $build/eco_drc.rpt]} {
    set handle [open $build/eco_drc.rpt]
    set markers [read $handle]
    close $handle
}
set left [regexp -all -line {^violation type} $markers]
set nets [dict create]
foreach {match name} [regexp -all -inline {inst:\S+ net:(\S+)} $markers] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    dict set nets [$net getName] $net
}

# With no such net the ECO stage's markers stand as they are.
if {[dict size $nets] == 0} {
    write_db $build/eco_marker.odb
    file delete -force $build/eco_marker_drc.rpt
    puts "eco: $left violations left"
    exit [expr {$left > 0}]
}

# ----------------------------------------------------------------------
# Blockage over the pin edge
# ----------------------------------------------------------------------
# The SRAM blocks M1 to M4 over its whole outline, and M5 is the top signal
# layer. A wire that comes down on an M5 track inside the outline can only
# leave it by a V4 whose M4 landing falls on the blockage and the pin column,
# and the router's windows keep that track where the wire crosses them. An
# M5 blockage over the pin edge, only while these nets are routed, moves the
# descent onto a track outside the macro. Tracks that other nets already
# use there stay open with two pitches either side, or the blockage itself
# would be a marker (0.036 um from a wire failed M5 spacing).
proc m5_columns {block layer x0 x1 y0 y1 skip} {
    set columns {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set on_layer 0
        set last {}
        while {[set op [$decoder next]] != 12} {
            if {$op == 0 || $op == 1} {
                set on_layer [expr {[[$decoder getLayer] getName] eq $layer}]
                set last {}
            } elseif {$op == 4 || $op == 5} {
                set point [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
                lassign $point x y
                if {$on_layer && $last ne "" && $x >= $x0 && $x <= $x1
                    && max($y, [lindex $last 1]) >= $y0 && min($y, [lindex $last 1]) <= $y1} {
                    lappend columns $x
                }
                set last $point
            }
        }
        $decoder -delete
    }
    return [lsort -integer -unique $columns]
}

set layer [[ord::get_db_tech] findLayer M5]
set strip [ord::microns_to_dbu 0.25]
set pitch [$layer getPitch]
set blockages {}
set macros [dict create]
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] $inst
        }
    }
}
dict for {name inst} $macros {
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            incr pin_x [[$iterm getBBox] xMin]
            incr pins
        }
    }
    if {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2} {
        set x0 [expr {[$box xMax] - $strip}]
        set x1 [$box xMax]
    } else {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $strip}]
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    set from $x0
    foreach column [concat [m5_columns $block M5 [expr {$x0 - 2 * $pitch}] [expr {$x1 + 2 * $pitch}] $y0 $y1 $nets] [expr {$x1 + 2 * $pitch}]] {
        set to [expr {min($column - 2 * $pitch, $x1)}]
        if {$to > $from} {
            lappend blockages [odb::dbObstruction_create $block $layer $from $y0 $to $y1]
            puts "eco: M5 blockage [ord::dbu_to_microns $from] to [ord::dbu_to_microns $to] over $name"
        }
        set from [expr {$column + 2 * $pitch}]
    }
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------
global_route -start_incremental
dict for {name net} $nets {
    puts "eco: $name laid again"
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -allow_congestion

detailed_route \
    -output_drc $build/eco_marker_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
write_db $build/eco_marker.odb

set violations 0
if {[file exists $build/eco_marker_drc.rpt]} {
    set handle [open $build/eco_marker_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "eco: $violations violations left"
if {$violations > 0} {
    exit 1
}
