# Clock trees of both revisions: core_clk's trunk and taps, leaf trees, balance

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source_revision_settings cts
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/timing_setup.tcl
source flow/clock_arrivals.tcl
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

source flow/clock_regions.tcl

# Sinks of core_clk by clock and region
# The ungated clock is called free, and each gate's clock gateN.
set root_net [$block findNet core_clk]
set gates {}
set free_sinks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_master} {
        lappend gates [$inst getName]
        continue
    }
    lappend free_sinks $iterm
}
set gates [lsort -dictionary $gates]
set groups [dict create free $free_sinks]
foreach gate $gates index [lsearch -all $gates *] {
    set gated {}
    foreach iterm [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend gated $iterm
        }
    }
    dict set groups gate$index $gated
    puts "cts: gate$index is $gate with [llength $gated] sinks"
}
set taps {}
dict for {group members} $groups {
    foreach iterm $members {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isSequential]} {
            error "cts: $group reaches [$inst getName] ([$master getName]), which is neither a register nor an SRAM"
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend taps [list $group [region_of [um $x] [um $y]]] $iterm
    }
}

# Trunk cells
proc add_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A trunk net is named after its driver with _out added, since a Verilog
# netlist keeps cells and nets in one name space. Trunk nets are marked as
# clock nets, so that the estimates take the
# clock's wire values and the router the clock's layers. As signal nets they
# were estimated with three times the clock layers' resistance and read up
# to 0.6 ns late against the global route.
proc add_net {name} {
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    return $net
}
proc drive {inst net} {
    [$inst findITerm X] connect $net
}
proc load {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Two roots at the pin, each with a spine up the street's centre line: one
# for the ungated clock's buses, one for the gates
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set hub_x $street_x
set hub_y [expr {($core_y0 + $core_y1) / 2}]
foreach spine_name {free gates} offset {-6 6} {
    set root [add_cell $trunk_buffer clock_root_$spine_name [expr {$pin_x + $offset}] [expr {$core_y0 + 2}]]
    load $root A $root_net
    dict set spines $spine_name [add_net clock_spine_$spine_name]
    drive $root [dict get $spines $spine_name]
}
dict set head_nets free [dict get $spines free]

# The clock gates leave their places for the street's centre line, where
# their buses below set their height. A gate can't drive a long bus, so a
# buffer follows it.
set heads {}
foreach gate $gates index [lsearch -all $gates *] {
    set inst [$block findInst $gate]
    $inst setLocation [expr {round(($hub_x + 12 * ($index + 1)) * $dbu)}] [expr {round($hub_y * $dbu)}]
    lappend heads $inst
    set after [add_cell $trunk_buffer clock_head_gate$index [expr {$hub_x + 12 * ($index + 1)}] [expr {$hub_y + 8}]]
    load $after A [[$inst findITerm GCLK] getNet]
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
    dict set head_nets gate$index [add_net clock_head_gate$index]
    drive $after [dict get $head_nets gate$index]
}

# The gates' spine drives them through buffers at half the core height where
# there are more than the fanout limit (at LANES above 1)
if {[llength $heads] <= $hub_fanout} {
    foreach inst $heads {
        load $inst CLK [dict get $spines gates]
    }
} else {
    set count [expr {int(ceil([llength $heads] / double($hub_fanout)))}]
    for {set index 0} {$index < $count} {incr index} {
        set hub [add_cell $trunk_buffer clock_hub_$index [expr {$hub_x - 6 * $index}] [expr {$hub_y - 16}]]
        load $hub A [dict get $spines gates]
        set hub_net [add_net clock_hub_$index]
        drive $hub $hub_net
        foreach inst [lrange $heads [expr {$index * $hub_fanout}] [expr {($index + 1) * $hub_fanout - 1}]] {
            load $inst CLK $hub_net
        }
    }
}

# Taps, corners and repeaters, one chain for each clock and region. A tap
# off the street is fed from a corner cell on the street's centre line, at
# the tap's height, through a horizontal leg.
set tap_names {}
set bus_loads {}
dict for {key members} [lsort -stride 2 -index 0 $taps] {
    lassign $key group region
    set name ${group}_$region
    lassign [dict get $regions $region] x0 y0 x1 y1 tap_y
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    if {$tap_y eq ""} {
        set tap_y [expr {$sum_y / [llength $members]}]
        set tap_x [expr {($x0 + $x1) / 2}]
    }

    # The input strip's leg runs west through the ring channel nearest its
    # sinks, so that its repeaters stand in rows
    if {$region eq "strip"} {
        set nearest {}
        foreach channel $ring_channels {
            set middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
            if {$nearest eq "" || abs($middle - $tap_y) < abs($nearest - $tap_y)} {
                set nearest $middle
            }
        }
        set tap_y $nearest
    }

    set tap [add_cell $trunk_buffer clock_tap_$name $tap_x $tap_y]
    set tap_net [add_net clock_tap_$name]
    drive $tap $tap_net
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap_net
    }
    set horizontal [expr {abs($tap_x - $hub_x)}]
    if {[string match street* $region]} {
        set feed $tap
    } else {
        set feed [add_cell $trunk_buffer clock_corner_$name $hub_x $tap_y]
        set leg [add_net clock_leg_$name]
        drive $feed $leg
        set pieces [expr {int(ceil($horizontal / $leg_piece))}]
        for {set piece 1} {$piece < $pieces} {incr piece} {
            set repeater [add_cell $trunk_buffer clock_repeater_${name}_$piece \
                [expr {$hub_x + ($tap_x - $hub_x) * $piece / $pieces}] $tap_y]
            load $repeater A $leg
            set leg [add_net clock_repeater_${name}_$piece]
            drive $repeater $leg
        }
        load $tap A $leg
    }
    dict lappend bus_loads $group [list $tap_y $feed]
    lappend tap_names $name
    puts [format "cts: tap %-16s %5d sinks at %7.1f %7.1f um, leg %6.1f um" $name [llength $members] $tap_x $tap_y $horizontal]
}
puts "cts: [llength $tap_names] taps"

# Buses
# Each clock's corners and street taps hang on vertical buses along the
# street's centre line, at most 8 on a bus, in order of height. With more
# than 8, bus drivers share them out. The clock comes from the south pin, so
# a bus is driven from its lowest load, and a gate with its buffer stands at
# the height of its lowest load. Every tap is then reached by the shortest
# way from the pin.
dict for {group loads} $bus_loads {
    set head_net [dict get $head_nets $group]
    set loads [lsort -real -index 0 $loads]
    if {$group ne "free"} {
        set gate [$block findInst [lindex $gates [string range $group 4 end]]]
        set low [lindex $loads 0 0]
        $gate setLocation [expr {round(($hub_x - 12) * $dbu)}] [expr {round($low * $dbu)}]
        [$block findInst clock_head_$group] setLocation [expr {round(($hub_x + 12) * $dbu)}] [expr {round($low * $dbu)}]
    }
    if {[llength $loads] <= $hub_fanout} {
        foreach load $loads {
            load [lindex $load 1] A $head_net
        }
        continue
    }
    set count [expr {int(ceil([llength $loads] / double($hub_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set chunk [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set driver [add_cell $trunk_buffer clock_bus_${group}_$index [expr {$hub_x + 6 * $index}] [lindex $chunk 0 0]]
        load $driver A $head_net
        set bus [add_net clock_bus_${group}_$index]
        drive $driver $bus
        foreach load $chunk {
            load [lindex $load 1] A $bus
        }
    }
}
global_connect
detailed_placement
check_placement -verbose

# Leaf trees of core_clk under the taps, and ring_clk's own tree
set leaf_nets [concat [lmap name $tap_names { string cat clock_tap_ $name _out }] ring_clk]
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size $clock_cluster_size -max_skew $leaf_max_skew
report_cts -out_file $reports/cts_tree.txt
set clock_tree_built 1

# The builder leaves a tap with few sinks without a tree, and 13 such taps
# drove up to 18 sinks against the fanout limit of 8. Their sinks are shared
# out in order of x among leaf buffers next to them.
foreach name $tap_names {
    set loads {}
    foreach iterm [[$block findNet clock_tap_${name}_out] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [um $x] [um $y] [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    if {[llength $loads] <= $clock_cluster_size} continue
    set loads [lsort -real -index 0 $loads]
    set count [expr {int(ceil([llength $loads] / double($clock_cluster_size)))}]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set chunk [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $chunk { lindex $load 0 }]] / [llength $chunk]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $chunk { lindex $load 1 }]] / [llength $chunk]}]
        set leaf [insert_buffer -buffer_cell $leaf_buffer -load_pins [get_pins [lmap load $chunk { lindex $load 2 }]] \
            -location [list $x $y] -buffer_name clock_leaf_${name}_$index -net_name clock_leaf_wire_${name}_$index]
        [[[$block findInst [get_full_name $leaf]] findITerm X] getNet] setSigType CLOCK
    }
    puts "cts: tap $name shares [llength $loads] sinks among $count leaf buffers"
}
global_connect
detailed_placement
estimate_parasitics -placement

set tap_sinks [tap_sinks]
proc tap_middles {} {
    return [tap_arrivals $::tap_sinks [lindex $::modes 0]_slow]
}

# Balance on the placement's estimates, to the latest unpadded tap. The
# estimates take the slow corner's capacitance, 12 % up, as extraction does
# at sign-off, since the far taps' long legs otherwise read early.
source flow/clock_balance.tcl
set stage cts
set pad_serial 0
proc close_change {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    return [tap_middles]
}
scale_wire_capacitance [dict get $extraction_spread slow]
estimate_parasitics -placement
set unpadded [tap_middles]
set middles [balance_taps $unpadded [lindex [middles_range $unpadded] 1] {} close_change \
    $balance_rounds $trim_steps 0]
scale_wire_capacitance 1.0

# Skew and insertion by tap
set lines {}
dict for {name value} $middles {
    lassign $value middle early late
    set number [llength [tap_pads $name]]
    lappend lines [format "%-18s %5d sinks  unpadded %.3f ns  %2d pads  %-13s  arrivals %.3f to %.3f ns  spread %3.0f ps" \
        $name [llength [dict get $tap_sinks $name]] [lindex [dict get $unpadded $name] 0] $number \
        [[[$block findInst clock_tap_$name] getMaster] getName] $early $late [expr {1000 * ($late - $early)}]]
}
set file [open $reports/cts_taps.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# The trunk stays as built through the repairs
keep_trunk 1

# Port budgets now count from the tree's mean arrival
read_constraints

# Repair and legalization
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

source flow/checks.tcl
check_macros
check_supplies 0
check_endpoints
estimate_parasitics -placement
set stage cts
source flow/timing_report.tcl
set clock_targets_bind 1
source flow/clock_report.tcl

write_db $results/cts.odb
write_def $results/cts.def
