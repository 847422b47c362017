# ======================================================================
# htree.tcl
# Scripted clock H-tree from the clk pin to the slices
# ======================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Plan in um
# ----------------------------------------------------------------------
# Buffer rows: root under the pin, arms and links on the trunk, pairs on
# the link level, taps just above the slices' edge and the top's branches
# beside them.
set root_y          251.0
set trunk_y         210.0
set link_y          196.0
set tap_y           166.0
set side_y          169.0
set keep_out        {650 217 680 247}
set keep_out_margin 3.0
set slice_halo      2.0

# Tree buffers are SLVT. In LVT the slices' clk pins were reached 50 ps
# later at SS, which put their last flops past the insertion limit.
set root_cell  BUFx24_ASAP7_75t_SL
set arm_cell   BUFx16f_ASAP7_75t_SL
set link_cell  BUFx24_ASAP7_75t_SL
set pair_cell  BUFx16f_ASAP7_75t_SL
set tap_cell   BUFx24_ASAP7_75t_SL
set side_cell  BUFx24_ASAP7_75t_SL

set htree_layers M6-M7

# ----------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Keep-out and slices, in dbu, that no tree buffer may touch
set forbidden [list [lmap value [list [expr {[lindex $keep_out 0] - $keep_out_margin}] \
                                     [expr {[lindex $keep_out 1] - $keep_out_margin}] \
                                     [expr {[lindex $keep_out 2] + $keep_out_margin}] \
                                     [expr {[lindex $keep_out 3] + $keep_out_margin}]] {to_dbu $value}]]
set occupied {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend forbidden [list [expr {[$box xMin] - [to_dbu $slice_halo]}] [expr {[$box yMin] - [to_dbu $slice_halo]}] \
                                [expr {[$box xMax] + [to_dbu $slice_halo]}] [expr {[$box yMax] + [to_dbu $slice_halo]}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Places a buffer centred on (x, y) um, on the nearest free sites of a row.
# Other standard cells are legalized around it later.
proc place_buffer {name cell x y} {
    global block forbidden occupied
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set width  [$master getWidth]
    set height [$master getHeight]

    # Only obstacles within 20 um are searched, to keep the loop short. The
    # search covers the 40 nearest rows and 200 sites each way (10.8 um), since a
    # channel between slices holds few sites.
    set near [list [to_dbu [expr {$x - 20}]] [to_dbu [expr {$y - 20}]] [to_dbu [expr {$x + 20}]] [to_dbu [expr {$y + 20}]]]
    set obstacles {}
    foreach other [concat $forbidden $occupied] {
        if {[boxes_overlap $near $other]} {
            lappend obstacles $other
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - [to_dbu $y])}] $row]
    }
    foreach candidate [lrange [lsort -integer -index 0 $rows] 0 39] {
        set row  [lindex $candidate 1]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set x0   [$box xMin]
        set base [expr {$x0 + round(([to_dbu $x] - $width / 2.0 - $x0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            set west  [expr {$base + $shift}]
            set cell_box [list $west [$box yMin] [expr {$west + $width}] [expr {[$box yMin] + $height}]]
            if {$west < [$box xMin] || $west + $width > [$box xMax]} {
                continue
            }
            set clear 1
            foreach other $obstacles {
                if {[boxes_overlap $cell_box $other]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $west [$box yMin]
            $inst setPlacementStatus FIRM
            lappend occupied $cell_box
            return $inst
        }
    }
    error "no free site for $name near ($x, $y)"
}

proc make_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc connect_output {inst net} {
    [$inst findITerm Y] connect $net
}

proc connect_input {inst net} {
    [$inst findITerm A] connect $net
}

# ----------------------------------------------------------------------
# Clock pin, slices and their taps
# ----------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set pin_box    [$clock_port getBBox]
set pin_x      [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set slices {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend slices [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMax]] $iterm]
    } else {
        lappend top_sinks $iterm
    }
}
set slices [lsort -real -index 0 $slices]
if {[llength $slices] != 8} {
    error "the clock reaches [llength $slices] slices, planned 8"
}

# ----------------------------------------------------------------------
# Branch points
# ----------------------------------------------------------------------
# Each level branches at the midpoint of the two below it.
set tap_x  [lmap slice $slices {lindex $slice 0}]
set pair_x {}
foreach {west east} $tap_x {
    lappend pair_x [expr {($west + $east) / 2}]
}
set link_x {}
foreach {west east} $pair_x {
    lappend link_x [expr {($west + $east) / 2}]
}
set centre_x [expr {([lindex $link_x 0] + [lindex $link_x 1]) / 2}]

# The root's vertical runs down beside the keep-out when the centre falls
# inside or next to it, so the root stands east of it.
lassign $keep_out keep_west keep_south keep_east keep_north
set root_x $centre_x
if {$root_x > $keep_west - $keep_out_margin && $root_x < $keep_east + $keep_out_margin} {
    set root_x [expr {$keep_east + $keep_out_margin}]
}
if {$trunk_y > $keep_south - $keep_out_margin} {
    error "the trunk at y = $trunk_y um crosses the keep-out"
}

# Each arm is repeated once, at its midpoint.
set arm_x [list [expr {($root_x + [lindex $link_x 0]) / 2}] [expr {($root_x + [lindex $link_x 1]) / 2}]]

# ----------------------------------------------------------------------
# Buffers and nets
# ----------------------------------------------------------------------
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}

set root [place_buffer htree_root $root_cell $root_x $root_y]
connect_input $root $clock_net
set root_net [make_net clk_htree_root]
connect_output $root $root_net

set htree_nets [list $root_net]
set top_nets   {}
foreach side {0 1} link {a b} {
    set arm [place_buffer htree_arm_$link $arm_cell [lindex $arm_x $side] $trunk_y]
    connect_input $arm $root_net
    set arm_net [make_net clk_htree_arm_$link]
    connect_output $arm $arm_net

    set link_buffer [place_buffer htree_link_$link $link_cell [lindex $link_x $side] $trunk_y]
    connect_input $link_buffer $arm_net
    set link_net [make_net clk_htree_link_$link]
    connect_output $link_buffer $link_net
    lappend htree_nets $arm_net $link_net

    foreach pair [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set pair_buffer [place_buffer htree_pair_$pair $pair_cell [lindex $pair_x $pair] $link_y]
        connect_input $pair_buffer $link_net
        set pair_net [make_net clk_htree_pair_$pair]
        connect_output $pair_buffer $pair_net
        lappend htree_nets $pair_net

        foreach k [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            lassign [lindex $slices $k] x y iterm
            set tap [place_buffer htree_tap_$k $tap_cell $x $tap_y]
            connect_input $tap $pair_net
            set tap_net [make_net clk_htree_tap_$k]
            connect_output $tap $tap_net
            $iterm connect $tap_net
            lappend htree_nets $tap_net

            # The top's own registers above the slice branch off beside its
            # tap, on the same pair net, so that their tree starts where the
            # slice's does and follows it from corner to corner.
            set side_buffer [place_buffer htree_side_$k $side_cell $x $side_y]
            connect_input $side_buffer $pair_net
            set top_net [make_net clk_top_$k]
            connect_output $side_buffer $top_net
            lappend top_nets $top_net
        }
    }
}

# Top sinks join the branch of the nearest tap.
foreach iterm $top_sinks {
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set nearest 0
    foreach k {1 2 3 4 5 6 7} {
        if {abs($x - [lindex $tap_x $k]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $k
        }
    }
    $iterm connect [lindex $top_nets $nearest]
}

# ----------------------------------------------------------------------
# Routing rule and layers
# ----------------------------------------------------------------------
# Double width and spacing on the tree's layers. Non-leaf clock nets are
# kept on M6 and M7 by the block's clock layer range, and leaf nets of the
# top's own tree take the signal range.
set tech [ord::get_db_tech]
set widths   {}
set spacings {}
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr {2.0 * [um [$layer getWidth]]}]
    lappend spacings $name [expr {2.0 * [um [$layer getSpacing]]}]
}
if {[$block findNonDefaultRule CLOCK_2W2S] eq "NULL"} {
    create_ndr -name CLOCK_2W2S -width $widths -spacing $spacings
}
foreach net $htree_nets {
    assign_ndr -ndr CLOCK_2W2S -net [$net getName]
}
set_routing_layers -signal M2-M7 -clock $htree_layers

# ----------------------------------------------------------------------
# Plan report
# ----------------------------------------------------------------------
set htree_plan [list \
    root     [list $root_x $root_y] \
    arms     [lmap x $arm_x {list $x $trunk_y}] \
    links    [lmap x $link_x {list $x $trunk_y}] \
    pairs    [lmap x $pair_x {list $x $link_y}] \
    taps     [lmap slice $slices {lrange $slice 0 1}] \
    west_arm [expr {$root_x - [lindex $link_x 0]}] \
    east_arm [expr {[lindex $link_x 1] - $root_x}]]
