# ======================================================================
# floorplan_top.tcl
# Top outline, slice row, keep-out, pins and taps
# ======================================================================

# ----------------------------------------------------------------------
# Plan in um
# ----------------------------------------------------------------------
set die_width        1360
set die_height       257
set core_margin_x    0.864
set core_margin_y    1.08

# Slice k stands at x = slice_west + k * slice_pitch, rounded to slice_grid.
# The pitch is 393 grid steps, because 170 um would alternate the channels
# between 9.78 and 10.21 um, over their 10 um limit.
set slice_west       5
set slice_pitch      169.776
set slice_south      2.16
set slice_grid       0.432

set keep_out         {650 217 680 247}
set macro_halo       2
set tap_distance     25

# Pins: x ranges on the north and south edges, y range on the west edge
set fdi_a_pins       {190 490}
set fdi_b_pins       {870 1170}
set sideband_a_pins  {335.5 344.5}
set sideband_b_pins  {1014.5 1023.5}
set scan_pins        {20 220}
set clock_x          682
set reset_x          684

# ----------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------
set kit $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef build/d2d_slice/views/d2d_slice.lef
source flow/setup.tcl

read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design.func.sdc

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The core margins are 16 sites and 4 rows. Rows start on multiples of 0.27 um
# from the die origin, so the slices' row stands at y = 2.16 um rather than 2,
# where the rows, their rail parity and the M4 tracks all agree with the
# slice's own. The slices' west edges lie on a 0.432 um grid that holds both
# the site width and the M3 and M5 pitches, so every slice pin lands on a top track.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
# Slice k serves module m of link L (k = 4L + m) and is found by the RDI port it drives.
foreach link {a b} base {0 4} {
    foreach module {0 1 2 3} {
        set k [expr {$base + $module}]
        set port [$block findBTerm rdi_${link}${module}_lp_valid]
        set slice ""
        foreach iterm [[$port getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set slice [$iterm getInst]
            }
        }
        if {$slice eq ""} {
            error "no slice drives rdi_${link}${module}_lp_valid"
        }
        set x [expr {round(($slice_west + $slice_pitch * $k) / $slice_grid) * $slice_grid}]
        place_macro -macro_name [$slice getName] -location [list $x $slice_south] -orientation R0
        set slices($k) $slice
    }
}

# ----------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------
# No cell and no M1 to M7 wire may enter the process and thermal monitor's square.
set keep_out_box [lmap value $keep_out {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keep_out_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keep_out_box
}

# Rows through the keep-out are split around it, so that no tap or end cap lands inside.
lassign $keep_out_box west south east north
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $south || [$box yMin] >= $north} {
        continue
    }
    set site  [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] x y
    set name   [$row getName]
    set orient [$row getOrient]
    set last   [expr {$x + [$row getSiteCount] * $width}]
    set left   [expr {($west - $x) / $width}]
    set right  [expr {$x + (($east - $x + $width - 1) / $width) * $width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $width
    odb::dbRow_create $block ${name}_east $site $right $y $orient HORIZONTAL [expr {($last - $right) / $width}] $width
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------
# Rows are cut around each slice and its halo on the west, east and north.
# The four rows between the core's south edge and the slices run on under
# them, for the RDI port cells (below).
proc cut_rows {block west south east north} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $south || [$box yMin] >= $north || [$box xMax] <= $west || [$box xMin] >= $east} {
            continue
        }
        set site   [$row getSite]
        set width  [$site getWidth]
        lassign [$row getOrigin] x y
        set name   [$row getName]
        set orient [$row getOrient]
        set last   [expr {$x + [$row getSiteCount] * $width}]
        set left   [expr {max(0, ($west - $x) / $width)}]
        set right  [expr {$x + (($east - $x + $width - 1) / $width) * $width}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $left $width
        }
        if {$right < $last} {
            odb::dbRow_create $block ${name}_e $site $right $y $orient HORIZONTAL [expr {($last - $right) / $width}] $width
        }
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach k [array names slices] {
    set box [$slices($k) getBBox]
    cut_rows $block [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Each RDI port stands on the south edge straight under the slice pin it feeds,
# on the same layer and width.
foreach k [array names slices] {
    set slice $slices($k)
    lassign [$slice getLocation] slice_x slice_y
    set prefix rdi_[lindex {a0 a1 a2 a3 b0 b1 b2 b3} $k]_
    foreach iterm [$slice getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match rdi_* $pin]} {
            continue
        }
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {($slice_x + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        place_pin -pin_name [string map [list rdi_ $prefix] $pin] -layer $layer \
            -location [list $x 0] -pin_size [list $width 0.4] -force_to_die_boundary
    }
}

# Sideband in the channel between slices 1 and 2 (link A) or 5 and 6 (link B).
set_io_pin_constraint -region bottom:[join $sideband_a_pins -] -pin_names [get_ports sb_a_*]
set_io_pin_constraint -region bottom:[join $sideband_b_pins -] -pin_names [get_ports sb_b_*]

# FDI over the middle 300 um of each link's half. The receive pins take the
# part between the merge pins of the link's two inner slices, where the
# merge's two halves meet, so that each receive register under its pin is
# reached by one wire a bit from either side. The transmit pins share the
# rest of the range in bit order, and the control pins stand in the middle.
# Left to the pin placer, a link's 2,055 pins packed into 60 um at one end of
# the range, and the FDI registers and their wires with them. Pins alternate
# between M3 and M5, each on its layer's nearest track.
set merge_west 1e9
set merge_east 0
foreach mterm [[$slices(0) getMaster] getMTerms] {
    if {[string match merge_* [$mterm getName]]} {
        set box [$mterm getBBox]
        set merge_west [expr {min($merge_west, [$box xMin])}]
        set merge_east [expr {max($merge_east, [$box xMax])}]
    }
}

proc place_fdi_pins {names west east} {
    global die_height
    set step [expr {double($east - $west) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "M5" : "M3"}]
        lassign [expr {$layer eq "M3" ? {0.009 0.036 0.018} : {0.012 0.048 0.024}}] offset pitch wire
        set x [expr {$west + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
            -pin_size [list $wire 0.4] -force_to_die_boundary
        incr index
    }
}

foreach link {a b} range [list $fdi_a_pins $fdi_b_pins] inner {1 5} {
    lassign $range west east
    set receive_west [expr {([lindex [$slices($inner) getLocation] 0] + $merge_east) / double($dbu)}]
    set receive_east [expr {([lindex [$slices([expr {$inner + 1}]) getLocation] 0] + $merge_west) / double($dbu)}]

    set width [llength [get_ports fdi_${link}_lp_data*]]
    set transmit {}
    set receive  {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend transmit fdi_${link}_lp_data\[$bit\]
        lappend receive  fdi_${link}_pl_data\[$bit\]
    }
    set control {}
    foreach port [get_ports fdi_${link}_*] {
        if {![string match *_data* [get_name $port]]} {
            lappend control [get_name $port]
        }
    }
    set half [expr {$width / 2}]
    place_fdi_pins [concat [lrange $receive 0 [expr {$half - 1}]] $control [lrange $receive $half end]] \
        $receive_west $receive_east

    set split [expr {round($width * ($receive_west - $west) / ($east - $west - $receive_east + $receive_west))}]
    place_fdi_pins [lrange $transmit 0 [expr {$split - 1}]] $west $receive_west
    place_fdi_pins [lrange $transmit $split end] $receive_east $east
}

# Scan on the west edge.
set_io_pin_constraint -region left:[join $scan_pins -] -pin_names [get_ports scan_*]

# Clock and reset at the north centre, just east of the keep-out.
place_pin -pin_name clk   -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list $reset_x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------
# RDI port cells
# ----------------------------------------------------------------------
# Every RDI port meets a slice pin straight above it. Each gets a buffer of
# its own between port and pin, in the four rows under the slice, placed on
# the rows nearest its port, around the taps, and fixed; the grid stage keeps
# them out of repair once their supplies are joined. The RDI budgets count
# from the top's registers, which the tree reaches before the slices' flops
# at FF, so the lower data bits, which go straight to the receive register,
# take a delay cell (HB4xp67, about 55 ps at FF and 125 at SS, against over
# 300 ps of setup slack). The upper data bits also feed the receive CRC,
# whose setup stands within a few ps of its limit, and take a plain buffer,
# as do the control inputs.
set rdi_output_cell BUFx2_ASAP7_75t_L
set rdi_input_cell  BUFx2_ASAP7_75t_L
set rdi_delay_cell  HB4xp67_ASAP7_75t_R
set rdi_delay_bits  192
set rdi_rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y < [lindex [[$slices(0) getBBox] yMin]]} {
        lappend rdi_rows $row
    }
}
set rdi_rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $rdi_rows]
# Occupied site spans of each row, in dbu: {row_index {x_min x_max ...}}.
set occupied [dict create]
foreach row $rdi_rows {
    dict set occupied [$row getName] {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach row $rdi_rows {
        set rbox [$row getBBox]
        if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]} {
            dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
        }
    }
}
proc free_span {spans west east} {
    foreach span $spans {
        lassign $span a b
        if {$west < $b && $east > $a} {
            return 0
        }
    }
    return 1
}
# The nearest legal site to x in any of the rows, nearest rows first.
proc place_rdi_cell {inst x} {
    global rdi_rows occupied
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rdi_rows {
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set row_end [expr {$row_x + [$row getSiteCount] * $site}]
        set spans [dict get $occupied [$row getName]]
        set start [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            foreach west [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set east [expr {$west + $width}]
                if {$west < $row_x || $east > $row_end || ![free_span $spans $west $east]} {
                    continue
                }
                set cost [expr {abs($west + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $west $row_y]
                }
                break
            }
            if {$best ne "" && $step * $site > [lindex $best 0]} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName] near x = [ord::dbu_to_microns $x] um"
    }
    lassign $best cost row west y
    $inst setOrient [$row getOrient]
    $inst setLocation $west $y
    $inst setPlacementStatus FIRM
    dict lappend occupied [$row getName] [list $west [expr {$west + $width}]]
}
set rdi_cells 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match rdi_* $name]} {
        continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
        set cell $rdi_input_cell
        if {[regexp {_pl_data\[([0-9]+)\]$} $name -> bit] && $bit < $rdi_delay_bits} {
            set cell $rdi_delay_cell
        }
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
            -buffer_name rdi_cell_$rdi_cells -net_name rdi_cell_net_$rdi_cells
    } else {
        set cell $rdi_output_cell
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -buffer_name rdi_cell_$rdi_cells -net_name rdi_cell_net_$rdi_cells
    }
    # The tool appends a number to the given name, so the new cell is found
    # as the one cell left on the port's net.
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "no port cell for $name"
    }
    set inst [[lindex $iterms 0] getInst]
    place_rdi_cell $inst $x
    incr rdi_cells
}
puts "floorplan: $rdi_cells RDI port cells under the slices"

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
source flow/scan_swap.tcl

write_db $build/floorplan.odb
