# Nets that the ECO routed, over revision B's cells, drawn by OpenROAD's viewer

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The nets that the ECO routed, from its report, and the area round their pins
set file [open $::env(PICTURE_NETS)]
set text [read $file]
close $file
set names {}
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {^net\s+pins} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^(\S+)\s+\d+\s} $line -> name]} {
        lappend names $name
    } elseif {$listing} {
        set listing 0
    }
}
if {![llength $names]} {
    error "picture: $::env(PICTURE_NETS) lists no net"
}
set x0 {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: no net $name"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {![info exists y0] || [$box yMin] < $y0} { set y0 [$box yMin] }
        if {![info exists x1] || [$box xMax] > $x1} { set x1 [$box xMax] }
        if {![info exists y1] || [$box yMax] > $y1} { set y1 [$box yMax] }
    }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {$value / double($dbu)}
}]
puts "picture: [llength $names] nets, area [format {%.1f %.1f %.1f %.1f} {*}$area] um"

gui::show {
    foreach name $names {
        select -type Net -name $name -highlight 0
    }
    save_image -width 700 -area $area \
        -display_option {Layers/TopMetal1 false} \
        -display_option {Layers/TopVia1 false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        $::env(PICTURE)
} false
