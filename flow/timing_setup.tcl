# Modes, corners and wire values, after the design is loaded

# Constraints, each name matching something. They are read again once the
# clock tree stands, since the port budgets then follow its mean arrival.
proc read_constraints {} {
    foreach mode $::modes {
        set_mode $mode
        set sdc [dict get $::mode_sdc $mode]
        with_output_to_variable text { read_sdc -mode $mode $sdc }
        puts -nonewline $text
        foreach line [split $text "\n"] {
            if {[regexp {not found|does nothing} $line]} {
                error "$sdc: $line"
            }
        }
    }
    set_mode [lindex $::modes 0]
}
read_constraints

foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}
set_mode [lindex $modes 0]

# Wire values for the estimates
# The platform's RC script sets Via1 to Via4 at 2 ohms and the clock's wires
# at a mean over every layer. The estimates that the tree, its repairs and the
# global route's repairs use take the technology LEF's 20 ohms a via, as
# extraction does, and the clock's own layers.
source $wire_rc_script
source flow/cut_resistance.tcl
restore_cut_resistance
set_wire_rc -clock -layers [split $clock_trunk_layers -]
set_dont_use $dont_use_cells

# The platform's layer values with the capacitance scaled, for estimates
# that are to read as one corner's extraction does
proc scale_wire_capacitance {scale} {
    set file [open $::wire_rc_script]
    set text [read $file]
    close $file
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
            set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
            incr count
        }
    }
    if {$count == 0} {
        error "wire values: $::wire_rc_script sets no layer's values"
    }
    set_wire_rc -clock -layers [split $::clock_trunk_layers -]
}
