# Checks that stop a stage

proc check_macros {} {
    set core [$::block getCoreArea]
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "macro $name is not fixed in place"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "checks: [expr {[llength $boxes] / 5}] macros inside the core, apart and fixed"
}

proc check_supplies {floorplan} {
    set open {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are open, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$floorplan} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "checks: every supply pin is on VDD or VSS"
}

# An endpoint counts as unconstrained only if no mode times it, since scan
# pins are timed in shift mode alone.
proc check_endpoints {} {
    set loose {}
    foreach mode $::modes {
        set_mode $mode
        with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
        set pins {}
        set count 0
        set listing 0
        foreach line [split $report "\n"] {
            if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\M} $line -> number]} {
                incr count $number
                set listing 1
            } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
                lappend pins $pin
            } else {
                set listing 0
            }
        }

        # The listing must hold as many pins as the report counts, so that no
        # form of the count line is missed
        if {[llength $pins] != $count} {
            error "mode $mode: $count unconstrained endpoints counted, [llength $pins] listed"
        }
        dict set loose $mode [lsort -unique $pins]
    }
    set_mode [lindex $::modes 0]
    set always [dict get $loose [lindex $::modes 0]]
    foreach mode [lrange $::modes 1 end] {
        set always [lmap pin $always { expr {$pin in [dict get $loose $mode] ? $pin : [continue]} }]
    }
    if {[llength $always]} {
        error "[llength $always] endpoints are unconstrained in every mode, such as [lrange $always 0 4]"
    }
    puts "checks: every endpoint is timed in some mode"
}
