# ======================================================================
# place.tcl
# Placement, scan stitching, repair and placed timing
# ======================================================================
read_db $env(BUILD_DIR)/pdn.odb
source flow/setup.tcl
read_sdc constraints/$design.func.sdc
source $kit/setRC.tcl

# Flops without a scan twin, latches and the kit's narrow cells stay out of repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL*}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# Both levels are placed timing-driven. On the slice, placement by wirelength
# alone had put the last gate before each merge register far from it, behind
# the 1,024-load broadcast from ctl_merge_beat (-28.2 ps placed); timing-driven
# passes, which rebuffer every net, met every path at placement (+1.6 ps)
# for about five more minutes (slice route record, section 18). The top's long
# nets cross the slices: the placer spreads their buffers into the strip and
# channels, while buffers that repair adds afterwards stand over the slices
# until legalization moves them.
#
# The slice's target density is 0.55. At 0.70 the logic under the slot bus
# packed tight, and global routing on M2 to M5 overflowed there.
if {$design eq "d2d_slice"} {
    # The corner above the retry column is reached only from the east, so
    # the placer may fill it to 30% at most. The blockage would hold the
    # legalizer off the rows there and is removed after global placement.
    set block [ord::get_db_block]
    set column_top 0
    set column_east 0
    set column_west 1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set column_top [expr {max($column_top, [ord::dbu_to_microns [$box yMax]])}]
            if {[$inst getOrient] eq "MY"} {
                set column_east [expr {max($column_east, [ord::dbu_to_microns [$box xMax]])}]
            } else {
                set column_west [expr {min($column_west, [ord::dbu_to_microns [$box xMin]])}]
            }
        }
    }
    lassign [ord::get_core_area] core_west core_south core_east core_north
    set blockages [list [create_blockage -max_density 30 \
        -region [list $core_west $column_top [expr {$column_east + 2}] $core_north]]]
    # Wires turn around the inner top corner of each column, so the cells
    # there are thinned as well.
    lappend blockages [create_blockage -max_density 40 -region [list \
        $column_east [expr {$column_top - 10}] [expr {$column_east + 8}] [expr {$column_top + 6}]]]
    lappend blockages [create_blockage -max_density 40 -region [list \
        [expr {$column_west - 8}] [expr {$column_top - 10}] $column_west [expr {$column_top + 6}]]]
    global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
} else {
    global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
    source flow/lanes.tcl
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------
# Without timing-driven placement, repair_design fixes no wire for its length
# unless given a limit. It gets the one that placement would have used, the
# length over which a buffer drives best on these wires (173 um).
estimate_parasitics -placement
repair_design -max_wire_length [expr {[rsz::find_max_wire_length] * 1e6}]
if {$design eq "d2d_adapter"} {
    source flow/lanes.tcl
}

repair_timing -setup -repair_tns 50 -max_passes 6
source flow/scan_rejoin.tcl

detailed_placement
check_placement

# Buffers, resized cells and scan flops are new instances, so their supply pins are joined here.
global_connect

write_db $build/place.odb
write_def $build/place.def

# ----------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------
estimate_parasitics -placement
set report $build/place_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report

set macros [get_cells -filter "ref_name == [expr {$design eq "d2d_slice" ? "fakeram7_64x256" : "d2d_slice"}]"]
if {$design eq "d2d_slice"} {
    set paths [list \
        "slot bus in"           [list -from [get_ports slot_*]] \
        "merge grant in"        [list -from [get_ports ctl_merge_*]] \
        "merge data out"        [list -from [all_registers -clock_pins] -to [get_ports merge_*]] \
        "replay out"            [list -to [get_ports replay_*]] \
        "link control in"       [list -from [get_ports ctl_*] -to [all_registers -data_pins]] \
        "status out"            [list -to [get_ports sts_*]] \
        "RDI in"                [list -from [get_ports rdi_*]] \
        "RDI out"               [list -to [get_ports rdi_*]] \
        "SRAM read"             [list -from $macros] \
        "SRAM write"            [list -to $macros] \
        "register to register"  [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
} else {
    set pins {}
    foreach group {slot_ ctl_merge_ merge_ replay_} {
        foreach slice $macros {
            dict lappend pins $group {*}[get_pins [get_full_name $slice]/${group}*]
        }
    }
    set paths [list \
        "slot bus to slices"    [list -to [dict get $pins slot_]] \
        "merge grant to slices" [list -through [dict get $pins ctl_merge_]] \
        "merge data from slices" [list -from $macros -through [dict get $pins merge_]] \
        "replay from slices"    [list -through [dict get $pins replay_]] \
        "FDI in"                [list -from [get_ports fdi_*]] \
        "FDI out"               [list -to [get_ports fdi_*]] \
        "RDI and sideband in"   [list -from [get_ports {rdi_* sb_*}]] \
        "RDI and sideband out"  [list -to [get_ports {rdi_* sb_*}]] \
        "register to register"  [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
}
foreach {name arguments} $paths {
    set handle [open $report a]
    puts $handle "\n======== $name"
    close $handle
    report_checks -path_delay max {*}$arguments -format end -group_path_count 3 >> $report
    report_checks -path_delay max {*}$arguments -fields {fanout} >> $report
}

# ----------------------------------------------------------------------
# Cell report
# ----------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TAPCELL} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr counts $vt
        incr total
    }
}
set handle [open $build/place_cells.rpt w]
puts $handle [format "%-24s %8d" "standard cells" $total]
dict for {vt count} $counts {
    puts $handle [format "%-24s %8d %6.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / $total}]]
}
close $handle
utl::redirectFileAppendBegin $build/place_cells.rpt
report_design_area
utl::redirectFileEnd

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------
set lefs [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $kit/lef/fakeram7_64x256.lef]
if {$design eq "d2d_adapter"} {
    lappend lefs build/d2d_slice/views/d2d_slice.lef
}
lassign [ord::get_die_area] x0 y0 x1 y1
set width 1200
set height [expr {int($width * ($y1 - $y0) / ($x1 - $x0))}]
exec klayout -zz -rd design=$build/place.def -rd image=$build/place.png -rd width=$width -rd height=$height \
    -rd lefs=$lefs -r flow/layout_image.py
