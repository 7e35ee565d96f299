# Checks of revision B's floorplan against revision A's placed database

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Standard cells without fill, and macros, as revision A counts utilization
proc cell_and_macro_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# The core must be the widest whole number of sites at which utilization
# still reaches the target.
proc check_outline {} {
    set core [$::block getCoreArea]
    set width [microns [$core dx]]
    set height [microns [$core dy]]
    set area [cell_and_macro_area]
    set utilization [expr {$area / $width / $height}]
    set wider [expr {$area / ($width + $::site_width) / $height}]
    if {$utilization < $::utilization_target || $wider >= $::utilization_target} {
        error [format "utilization %.3f %% on a core %.2f um wide is not the last at or above %.1f %% in whole sites" \
            [expr {100 * $utilization}] $width [expr {100 * $::utilization_target}]]
    }
    puts [format "checks: utilization %.3f %%, and %.3f %% with one site more" [expr {100 * $utilization}] [expr {100 * $wider}]]
}

proc check_macros_kept {old_macros} {
    set moved {}
    dict for {name place} $old_macros {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] macros left revision A's place, such as [lrange $moved 0 2]"
    }
    puts "checks: [dict size $old_macros] macros where revision A placed them"
}

# West, north and south pins keep their shapes. East pins move with the edge
# and keep their layer, size, y and distance from the southeast corner. No
# north or south pin stands in the eastmost eighth of the die.
proc check_pins {old_pins old_die} {
    set die [$::block getDieArea]
    set shift [expr {[$old_die xMax] - [$die xMax]}]
    set free_x [expr {[$die xMax] - [$die dx] * $::pin_free_share}]
    set faults {}
    set moved 0
    dict for {name old} $old_pins {
        set bterm [$::block findBTerm $name]
        set new [expr {$bterm eq "NULL" ? {} : [pin_shapes $bterm]}]
        set wanted {}
        foreach shape $old {
            lassign $shape layer x0 y0 x1 y1
            if {$x1 == [$old_die xMax]} {
                lappend wanted [list $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1]
            } else {
                lappend wanted $shape
            }
        }
        if {$new ne $wanted} {
            lappend faults "$name is at $new, not $wanted"
            continue
        }
        foreach shape $new {
            lassign $shape layer x0 y0 x1 y1
            if {$x1 == [$die xMax]} {
                incr moved
                if {$y0 != [lindex $old 0 2] || [$old_die xMax] - [lindex $old 0 3] != [$die xMax] - $x1} {
                    lappend faults "$name is not as far from the southeast corner as in revision A"
                }
            }
            if {($y0 == [$die yMin] || $y1 == [$die yMax]) && $x1 > $free_x} {
                lappend faults [format "%s reaches x = %.2f um, in the eastmost eighth from %.2f um" \
                    $name [microns $x1] [microns $free_x]]
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] pins break the floorplan's rules, such as [lrange $faults 0 2]"
    }
    puts [format "checks: %d pins kept, %d east pins moved %.2f um west, none east of %.2f um on the north and south edges" \
        [expr {[dict size $old_pins] - $moved}] $moved [microns $shift] [microns $free_x]]
}
