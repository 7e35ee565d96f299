# ECO on the routed database: clock skew trim, then the final checks

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source_revision_settings eco
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/route.odb
set block [ord::get_db_block]
set clock_tree_built 1
source flow/timing_setup.tcl
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
source flow/route_procs.tcl
source flow/clock_arrivals.tcl
read_parasitics eco

# Early leaf nets
# The tree builder balances the branches behind clock gates coarsely, so a
# few leaf clusters of ungated flops end up well ahead of the rest. A leaf
# net counts as early when even its latest sink is outside the window.
set arrivals [clock_arrivals core_clk [lindex $modes 0]_slow]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set floor [expr {$latest - $clock_trim_window}]
set leaf_latest {}
dict for {pin time} $arrivals {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {![dict exists $leaf_latest $net] || [dict get $leaf_latest $net] < $time} {
        dict set leaf_latest $net $time
    }
}
set early {}
set kept {}
dict for {net time} $leaf_latest {
    if {$time >= $floor} continue
    # A tap's own net with its few sinks is part of the trunk and is kept
    if {[[$block findNet $net] isDoNotTouch]} {
        lappend kept $net
        continue
    }
    lappend early $net
}
foreach net $kept {
    puts "eco: $net ends before the window but is kept from changes"
}
puts [format "eco: core_clk sinks from %.3f to %.3f ns, %d leaf nets end before %.3f ns" \
    $earliest $latest [llength $early] $floor]

# One buffer at the head of each early leaf net, then legalization and an
# incremental route of the nets that changed
if {[llength $early]} {
    remove_fillers
    global_route -start_incremental
    foreach net $early {
        set x 0.0
        set y 0.0
        set sinks 0
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getIoType] eq "INPUT"} {
                lassign [$iterm getAvgXY] found pin_x pin_y
                if {$found} {
                    set x [expr {$x + $pin_x}]
                    set y [expr {$y + $pin_y}]
                    incr sinks
                }
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$x / $sinks / $dbu}] [expr {$y / $sinks / $dbu}]]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
        # An inverting leaf driver is copied as the buffer of its strength
        set master [get_property $driver ref_name]
        regsub {^sg13g2_inv_} $master sg13g2_buf_ master
        set buffer [insert_buffer -net [get_nets $net] -buffer_cell $master \
            -location $location -buffer_name clock_trim -net_name clock_trim_wire]
        puts [format "eco: %s at %.1f %.1f um, at the head of %s" [get_full_name $buffer] {*}$location $net]
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    set started [clock seconds]
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $reports/final_drc.rpt -verbose 1
    set route_seconds [expr {[clock seconds] - $started}]
    filler_placement $fill_cells
    global_connect
    set drc_report $reports/final_drc.rpt

    # Port budgets count from the tree's mean arrival, which the trim moved
    read_constraints
} else {
    set route_seconds 0
    set drc_report $reports/route_drc.rpt
}

# Antenna repair with bridges and diodes on the detailed routes
remove_fillers
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
set started [clock seconds]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/final_drc.rpt -verbose 1
set route_seconds [expr {$route_seconds + [clock seconds] - $started}]
filler_placement $fill_cells
global_connect
set drc_report $reports/final_drc.rpt
puts "eco: [count_masters $antenna_diode] antenna diodes after the repair"

# Timing, one repair round where a margin is missed, then the checks and
# results as after the route
read_parasitics final
repair_round final $drc_report
set stage final
set clock_targets_bind 1
source flow/route_checks.tcl
