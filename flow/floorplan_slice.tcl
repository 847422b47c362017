# ======================================================================
# floorplan_slice.tcl
# Slice outline, memory columns, pins and taps
# ======================================================================

# ----------------------------------------------------------------------
# Plan in um
# ----------------------------------------------------------------------
set die_width     160
set die_height    160
set core_margin   1.08

set column_south  2.16
set column_grid   2.16
set macro_halo    2
set tap_distance  25

# North edge, west to east
set slot_pins     {2 79.5}
set control_pins  {80.5 84.5}
set status_pins   {84.5 86.5}
set replay_pins   {86.5 101}
set merge_pins    {101 159}

# South edge
set rdi_lp_pins   {37 79}
set rdi_pl_pins   {81 123}

# ----------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------
set kit $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram7_64x256.lef
source flow/setup.tcl

read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design.func.sdc

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The margin is 4 rows and 20 sites, so the core starts on both grids.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# ----------------------------------------------------------------------
# Memory columns
# ----------------------------------------------------------------------
# Retry macros stand against the west edge flipped, landing macros against the
# east edge, so that both columns face their pins into the core.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set retry   {}
set landing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_64x256"} {
        continue
    }
    set sram_width  [expr {double([$master getWidth]) / $dbu}]
    set sram_height [expr {double([$master getHeight]) / $dbu}]
    set name [$inst getName]
    if {[string match *retry* $name]} {
        lappend retry $name
    } elseif {[string match *landing* $name] || [string match *rx* $name]} {
        lappend landing $name
    } else {
        error "SRAM $name belongs to neither buffer"
    }
}

# Rows (0.27 um) and the M4 tracks of the SRAM pins (0.048 um) meet every 2.16 um.
# A column starts on the grid point just below its planned south edge.
proc place_column {names x orientation} {
    global column_south column_grid sram_height
    set y [expr {floor($column_south / $column_grid) * $column_grid}]
    foreach name [lsort -dictionary $names] {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set y [expr {ceil(($y + $sram_height) / $column_grid) * $column_grid}]
    }
}

lassign [ord::get_core_area] core_west core_south core_east core_north
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set east_x [expr {$core_west + floor(($core_east - $sram_width - $core_west) / $site_width) * $site_width}]

place_column $retry $core_west MY
place_column $landing $east_x R0

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# North edge: slot bus and merge spread evenly, the rest grouped between them
# place_pins packs each group at one track, which put the slot bus into 28 um
# above the retry column's corner and the merge into 27 um. Global routing
# overflowed where those wires turned into the core, so both buses are laid
# out here at an even pitch, alternating between M3 and M5.
# The slot bus takes the whole west half, over the retry column too, at about
# 13 pins to the um. East of the column at 23 to the um, its pins left the
# detailed router 1,472 violations, all at the pins, and its global route
# detoured around them (setup -154 ps; run 8). Over the whole half, the same
# route reads -20 ps without overflow (run 9b). The replay pins (17 to the um,
# like the merge) stand after the control and status pins in the east half,
# so that the slot wires over the column are the only ones turning east
# above it.
#
# Both stages hold eight rows of 256 bits, and bit k of every row meets bits
# k, 256+k, 512+k and 768+k of its bus (the slot beats and the merge rows).
# In bit order those four pins stood a quarter of the span apart, 11 um on
# the slot bus, and each bit's wires ran along the edge under the pins, where
# the detailed router left most of its violations. The buses are therefore
# laid out bit by bit: k, 256+k, 512+k, 768+k, then k+1. The slot bus's
# control pins stand at its middle, since they reach every row.
proc spread_pins {names span y} {
    lassign $span west east
    set step [expr {double($east - $west) / [llength $names]}]
    set index 0
    foreach name $names {
        if {$index % 2 == 0} {
            lassign {M3 0.009 0.036 {0.018 0.036}} layer offset pitch size
        } else {
            lassign {M5 0.012 0.048 {0.024 0.084}} layer offset pitch size
        }
        set x [expr {$west + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# Port names matching a pattern, in bit order
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# A 1024-bit bus in row-bit order: bit k of the four 256-bit rows together
proc row_bit_order {bus} {
    set bits [dict create]
    foreach name [port_names ${bus}*] {
        if {![regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
            error "$name is not a bit of $bus"
        }
        dict set bits $bit $name
    }
    if {[dict size $bits] != 1024} {
        error "$bus has [dict size $bits] bits, not 1024"
    }
    set names {}
    for {set k 0} {$k < 256} {incr k} {
        foreach row {0 1 2 3} {
            lappend names [dict get $bits [expr {256 * $row + $k}]]
        }
    }
    return $names
}

set slot_data    [row_bit_order slot_data]
set slot_control {}
foreach name [port_names slot_*] {
    if {![string match {slot_data*} $name]} {
        lappend slot_control $name
    }
}
set slot_order [concat [lrange $slot_data 0 511] $slot_control [lrange $slot_data 512 end]]
if {[llength $slot_order] != [llength [get_ports slot_*]]} {
    error "slot pins: [llength $slot_order] ordered, [llength [get_ports slot_*]] ports"
}
spread_pins $slot_order $slot_pins $die_height
spread_pins [row_bit_order merge_data] $merge_pins $die_height

spread_pins [port_names replay_*] $replay_pins $die_height
set_io_pin_constraint -region top:[join $control_pins -] -pin_names [get_ports {ctl_* rst_n scan_*}]
set_io_pin_constraint -region top:[join $status_pins -]  -pin_names [get_ports sts_*]

# South edge: RDI transmit under the transmit half, receive under the receive half.
# The columns stand on the south edge, so the pins keep between them.
spread_pins [port_names rdi_lp_*] $rdi_lp_pins 0
spread_pins [port_names rdi_pl_*] $rdi_pl_pins 0

# The clock pin stands at the middle of the north edge, where the top's tree has its tap.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] $die_height] -pin_size {0.024 0.4} \
    -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
source flow/scan_swap.tcl

write_db $build/floorplan.odb
