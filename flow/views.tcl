# ======================================================================
# views.tcl
# Abstract, timing, netlist and parasitic views of the slice
# ======================================================================
read_db $env(BUILD_DIR)/final.odb
source flow/setup.tcl
source $kit/setRC.tcl
file mkdir $build/views

set view [string tolower $corner]
read_spef $build/final_$view.spef

# The views take no driving cells, because write_timing_model adds a driver's delay to every arc.
set slice_views 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# The SDC's port budgets ask for arrivals before its loads are set, and the
# timer keeps the nets' reduced models from then on, so the parasitics are
# read once more.
read_spef $build/final_$view.spef

# ----------------------------------------------------------------------
# Register clock arrival
# ----------------------------------------------------------------------
# The view below keeps no clock tree arc, so the top's clock stage takes the
# slice's insertion delay from this file. Late arrivals at the flops' clock
# pins count from the clk port, derates included. The SRAMs are left out,
# because they are clocked ahead of the flops on purpose.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < 0 || $arrival > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
}
set handle [open $build/views/${design}_$view.clock w]
puts $handle "# $design at $corner, late clock arrival at the flops from the clk port (ps)"
puts $handle [format "%-10s %d" flops [llength $arrivals]]
puts $handle [format "%-10s %.1f" earliest [tcl::mathfunc::min {*}$arrivals]]
puts $handle [format "%-10s %.1f" mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $handle [format "%-10s %.1f" latest [tcl::mathfunc::max {*}$arrivals]]
close $handle

set liberty $build/views/${design}_$view.lib
write_timing_model -library_name ${design}_$view $liberty

# Both writers escape the brackets of bus bits, so the top would match neither
# the other view nor the buses of its netlist. The brackets are written plain.
proc unescape_brackets {file} {
    set handle [open $file]
    set text [string map {"\\\[" "\[" "\\\]" "\]"} [read $handle]]
    close $handle
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}
unescape_brackets $liberty

# write_timing_model also writes the tree's insertion delay as clock tree
# paths of the clock pin, and a top that times with ideal clocks takes them
# off every output arc. The clock-to-output and check arcs already hold the
# tree, so those arcs are dropped.
set handle [open $liberty]
set lines {}
set arc {}
foreach line [split [read $handle] \n] {
    if {$line eq "      timing() \{"} {
        set arc [list $line]
    } elseif {[llength $arc]} {
        lappend arc $line
        if {$line eq "      \}"} {
            if {![string match *clock_tree_path* $arc]} {
                lappend lines {*}$arc
            }
            set arc {}
        }
    } else {
        lappend lines $line
    }
}
close $handle

# write_timing_model also writes every bus bit as a pin of its own, and the top's
# netlist connects whole buses. The bits are gathered into bus groups here.
set body    {}
set buses   {}
set bus     ""
set in_cell 0
foreach line $lines {
    if {$bus ne ""} {
        append block "$line\n"
        if {$line eq "    \}"} {
            dict lappend buses $bus $block
            set bus ""
        }
        continue
    }
    if {[regexp {^    pin\("(\w+)\[[0-9]+\]"\) \{$} $line -> bus]} {
        set block "$line\n"
        continue
    }
    if {[string match "  cell (*" $line]} {
        set in_cell 1
    }
    if {$in_cell && $line eq "  \}"} {
        dict for {name blocks} $buses {
            regexp {direction : (\w+);} [lindex $blocks 0] -> direction
            append body "    bus(\"$name\") \{\n      bus_type : ${name}_bus;\n      direction : $direction;\n"
            append body [join $blocks ""]
            append body "    \}\n"
        }
        set in_cell 0
    }
    append body "$line\n"
}

set types {}
dict for {name blocks} $buses {
    set width [llength $blocks]
    append types "  type (\"${name}_bus\") \{\n    base_type : array;\n    data_type : bit;\n"
    append types "    bit_width : $width;\n    bit_from : [expr {$width - 1}];\n    bit_to : 0;\n    downto : true;\n  \}\n"
}
set first [string first "\n" $body]
set handle [open $liberty w]
puts -nonewline $handle "[string range $body 0 $first]$types[string range $body [expr {$first + 1}] end]"
close $handle

# ----------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------
# The abstract, netlist and parasitics are the same at every corner, so the
# slow session writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    unescape_brackets $build/views/$design.lef
    file copy -force $build/final.v $build/views/$design.v
    file copy -force $build/final_ss.spef $build/views/$design.spef
}
