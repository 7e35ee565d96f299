# Modes, corners and wire values, after the design is loaded

# Constraints, each name matching something
foreach mode $modes {
    set_mode $mode
    with_output_to_variable text { read_sdc -mode $mode [dict get $mode_sdc $mode] }
    puts -nonewline $text
    foreach line [split $text "\n"] {
        if {[regexp {not found|does nothing} $line]} {
            error "[dict get $mode_sdc $mode]: $line"
        }
    }
}
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}
set_mode [lindex $modes 0]

source $wire_rc_script
set_dont_use $dont_use_cells
