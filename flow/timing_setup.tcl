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

source $wire_rc_script
set_dont_use $dont_use_cells
