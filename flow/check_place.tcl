# ======================================================================
# check_place.tcl
# Fail on loose constraints, illegal macros or open supplies
# ======================================================================
read_db $env(BUILD_DIR)/place.odb
source flow/setup.tcl
source $kit/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------
# The timer keeps case analysis from one SDC to the next, so each mode is read
# and judged in a session of its own. Any STA warning while the SDC is read
# (an object not found, an empty -from) counts as a failure, and so does an
# endpoint that the mode leaves unconstrained.
set constraints [expr {[info exists env(CHECK_CONSTRAINTS)] ? $env(CHECK_CONSTRAINTS) : "constraints"}]

if {[info exists env(CHECK_MODE)]} {
    set mode $env(CHECK_MODE)
    utl::redirectStringBegin
    if {[catch {read_sdc $constraints/$design.$mode.sdc} error]} {
        lappend failures "$mode sdc: $error"
    }
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
            lappend failures "$mode sdc: $line"
        }
    }

    estimate_parasitics -placement
    if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
        lappend failures "$mode: unconstrained endpoints or unclocked registers"
    }

    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit [expr {[llength $failures] > 0}]
}

foreach mode {func scan_shift} {
    puts "check_place: mode $mode"
    if {[catch {exec env CHECK_MODE=$mode openroad -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
        lappend failures "$mode: constraints or endpoints, see above"
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
set core       [$block getCoreArea]
set die        [$block getDieArea]
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    lappend failures "macros: none found"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name: outside the die"
    }
    if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
        lappend failures "macro $name: off the placement grid at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
}

# Standard cells too: overlaps, sites and rows.
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_place: [llength $failures] failures"
    exit 1
}
puts "check_place: pass"
