# ======================================================================
# route_top.tcl
# The top's detailed route
# ======================================================================
# Starts from the global route of grt_top.tcl, whose database keeps the
# guides and the routing layers. The router's -droute_end_iter N runs its
# passes 0 to N, so TOP_DR_PASSES passes take N one less.
read_db $env(BUILD_DIR)/grt.odb
source flow/setup.tcl

set passes [expr {[info exists ::env(TOP_DR_PASSES)] ? $::env(TOP_DR_PASSES) : 10}]
set report $build/route_timing.rpt
file copy -force $build/grt_timing.rpt $report

if {![grt::have_routes]} {
    error "grt.odb holds no global route"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
set start [clock seconds]
detailed_route \
    -output_drc $build/route_drc.rpt \
    -output_maze $build/route_maze.log \
    -droute_end_iter [expr {$passes - 1}] \
    -verbose 1
puts "route_top: detailed route, $passes passes, [expr {[clock seconds] - $start}] s"

check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb

set violations 0
if {[file exists $build/route_drc.rpt]} {
    set handle [open $build/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set handle [open $report a]
puts $handle [format "\n%-28s %10d" "detailed-route passes" $passes]
puts $handle [format "%-28s %10d" "router violations" $violations]
close $handle
if {$violations > 0} {
    puts "route: $violations violations left"
    exit 1
}
