# Clock regions of core_clk's plan, found from the macros: the input strip,
# the ring and factor channels, the street's thirds and the east bands

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Macro columns and their channels
# A gap of more than two halos between macros stacked in one column is a
# channel with rows in it.
proc column_of {master} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set boxes [lsort -real -index 1 $boxes]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set channels {}
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        if {[lindex $upper 1] - [lindex $lower 3] > 2 * $::macro_halo} {
            lappend channels [list [lindex $lower 3] [lindex $upper 1]]
        }
    }
    return [list $x0 $x1 $channels]
}
lassign [column_of $ring_master] ring_x0 ring_x1 ring_channels
lassign [column_of $store_master] store_x0 store_x1 store_channels
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set street_x [expr {($ring_x1 + $store_x0) / 2}]
puts [format "regions: ring column %.1f to %.1f um with %d channels, factor column %.1f to %.1f um with %d channels" \
    $ring_x0 $ring_x1 [llength $ring_channels] $store_x0 $store_x1 [llength $store_channels]]

# Regions
# Each region is free of macros, so a leaf tree inside it never has to go
# round one. The east zone is cut halfway across the macros between two
# factor channels, and each band is reached through its channel.
set regions {}
proc add_region {name x0 y0 x1 y1 tap_y} {
    dict set ::regions $name [list $x0 $y0 $x1 $y1 $tap_y]
}
add_region strip $core_x0 $core_y0 $ring_x0 $core_y1 {}
foreach channel $ring_channels index [lsearch -all $ring_channels *] {
    lassign $channel y0 y1
    add_region ring$index $ring_x0 $y0 $ring_x1 $y1 [expr {($y0 + $y1) / 2}]
}
set third [expr {($core_y1 - $core_y0) / $street_thirds}]
for {set index 0} {$index < $street_thirds} {incr index} {
    add_region street$index $ring_x1 [expr {$core_y0 + $index * $third}] $store_x0 \
        [expr {$core_y0 + ($index + 1) * $third}] {}
}
set band_y0 $core_y0
foreach channel $store_channels next [concat [lrange $store_channels 1 end] {{}}] index [lsearch -all $store_channels *] {
    lassign $channel y0 y1
    add_region store$index $store_x0 $y0 $store_x1 $y1 [expr {($y0 + $y1) / 2}]
    set band_y1 [expr {$next eq "" ? $core_y1 : ($y1 + [lindex $next 0]) / 2}]
    add_region east$index $store_x1 $band_y0 $core_x1 $band_y1 [expr {($y0 + $y1) / 2}]
    set band_y0 $band_y1
}

# A sink belongs to the region that holds its pin. Pins on an SRAM's edge and
# cells in a halo go to the nearest region of their column.
proc region_of {x y} {
    set best {}
    dict for {name box} $::regions {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
        set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    if {[lindex $best 1] > 2 * $::macro_halo} {
        error "regions: a point at [format {%.1f %.1f} $x $y] um lies in no region"
    }
    return [lindex $best 0]
}

