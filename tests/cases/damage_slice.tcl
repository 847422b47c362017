# ======================================================================
# damage_slice.tcl
# Writes a slice database that breaks four floorplan targets
# ======================================================================
read_db build/d2d_slice/place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *retry* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# Bus bits are plain names since synthesis keeps buses whole, escaped before.
set bterm [$block findBTerm "slot_data\[0\]"]
if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "slot_data\\\[0\\\]"]
}
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer [$box xMin] 0 [$box xMax] [expr {[$box yMax] - [$box yMin]}]
$moved setPlacementStatus PLACED

set lowest ""
foreach inst [$block getInsts] {
    if {[string match *rx_checker* [$inst getName]] && [[$inst getMaster] isBlock]} {
        if {$lowest eq "" || [lindex [$inst getLocation] 1] < [lindex [$lowest getLocation] 1]} {
            set lowest $inst
        }
    }
}
lassign [$lowest getLocation] x y
$lowest setPlacementStatus PLACED
$lowest setLocation $x [expr {$y + round(2 * [$block getDbUnitsPerMicron] * 2.16)}]

set bterm [$block findBTerm "rdi_lp_data\[0\]"]
if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "rdi_lp_data\\\[0\\\]"]
}
set pin [lindex [$bterm getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set west  [expr {10 * [$block getDbUnitsPerMicron]}]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $west [$box yMin] [expr {$west + $width}] [$box yMax]
$moved setPlacementStatus PLACED

write_db build/d2d_slice/targets_bad/damaged.odb
