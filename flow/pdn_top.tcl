# ======================================================================
# pdn_top.tcl
# Top power grid from cell rails to M9
# ======================================================================
read_db $env(BUILD_DIR)/floorplan.odb
source flow/setup.tcl

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The RDI port cells (floorplan_top.tcl) are kept out of every repair from
# here on. global_connect skips such a cell, so their supplies are joined first.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rdi_cell_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Cell grid and upper straps
# ----------------------------------------------------------------------
# M6 runs east to west over the slices and lands on their M5 supply pins.
# M8 and M9 carry power only. The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# One M6 pair lies on the slices' pin centre line (y = 82.1), where the IR
# analysis draws each slice pin's current.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.22
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 2.0

# M8 and M9 are filled to their 2 um maximum width, since the kit gives them
# 0.4 ohm a square. Each bump row falls between a VSS and a VDD M8 strap, and
# the M9 pitch of 100/15 um puts a VDD strap under every VDD bump
# (x = 75.864 + 100k) and a VSS strap under every VSS bump (x = 25.864 + 100k).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125  -pitch 6.25   -offset 1.92
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.3333 -pitch 6.6667 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
define_pdn_grid -name slices -voltage_domains CORE -macro -cells d2d_slice
add_pdn_connect -grid slices -layers {M5 M6}

pdngen

write_db $build/pdn.odb
