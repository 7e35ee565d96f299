# Global route of revision A

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/groute.tcl
source_revision_settings groute
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/cts.odb
set block [ord::get_db_block]
set clock_tree_built 1
source flow/timing_setup.tcl

set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

# The router stops where it cannot resolve the congestion. What it leaves over
# the reduced capacity is read from its final table.
proc route_and_measure {name args} {
    with_output_to_variable text { global_route -verbose {*}$args }
    puts -nonewline $text
    if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> capacity demand usage horizontal vertical overflow]} {
        error "$name: the global route printed no congestion table"
    }
    return [format "%-16s usage %.2f %%, overflow %d tracks (largest %d horizontal, %d vertical)" \
        $name $usage $overflow $horizontal $vertical]
}

# First route and its timing
set routes [list [route_and_measure groute -congestion_report_file $reports/groute_congestion.rpt]]
estimate_parasitics -global_routing
set stage groute_first
source flow/timing_report.tcl

# Balance of core_clk's taps again, on the global routes' parasitics with
# the slow corner's capacitance, to the latest tap. The placement's
# estimates miss how each leg is routed, and taps moved by up to 50 ps
# against each other between the two.
source flow/clock_arrivals.tcl
source flow/clock_balance.tcl
set tap_sinks [tap_sinks]

# Against the route stage's extraction these estimates read the trunk's
# vertical buses late and its horizontal legs early, both by an amount that
# grows with their length, and the leaf trees early by a share of their delay.
# Each tap's middle is priced with those three figures.
set core_y0 [[$block getCoreArea] yMin]
proc tap_middles {} {
    set scene [lindex $::modes 0]_slow
    set dbu [$::block getDbUnitsPerMicron]
    set middles {}
    dict for {name arrivals} [tap_arrivals $::tap_sinks $scene] {
        lassign $arrivals middle early late
        lassign [[$::block findInst clock_tap_$name] getLocation] tap_x tap_y
        set leg 0.0
        set corner [$::block findInst clock_corner_$name]
        if {$corner ne "NULL"} {
            set leg [expr {abs($tap_x - [lindex [$corner getLocation] 0]) / double($dbu)}]
        }
        set height [expr {($tap_y - $::core_y0) / double($dbu)}]
        set leaf [expr {$middle - [pin_arrival clock_tap_$name/X $scene]}]
        set shift [expr {$::balance_leg_delay * $leg + $::balance_height_delay * $height
            + ($::balance_leaf_factor - 1) * $leaf}]
        dict set middles $name [list [expr {$middle + $shift}] [expr {$early + $shift}] [expr {$late + $shift}]]
    }
    return $middles
}
proc close_route {} {
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    return [tap_middles]
}
if {[dict size $tap_sinks]} {
    set stage groute
    set pad_serial 0
    keep_trunk 0
    scale_wire_capacitance [dict get $extraction_spread slow]
    estimate_parasitics -global_routing
    set middles [tap_middles]
    puts [format "groute: %d taps, middles from %.3f to %.3f ns" [dict size $tap_sinks] {*}[middles_range $middles]]
    balance_taps $middles [lindex [middles_range $middles] 1] {global_route -start_incremental} close_route \
        $balance_rounds $trim_steps 0
    scale_wire_capacitance 1.0
    estimate_parasitics -global_routing
    keep_trunk 1
}

# Repair on the routes' parasitics. Only the nets that it changes are routed
# again, so that the others keep the wires it was judged on.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
lappend routes [route_and_measure groute_repaired -end_incremental]
estimate_parasitics -global_routing

source flow/checks.tcl
check_macros
check_supplies 0
check_endpoints
set stage groute
source flow/timing_report.tcl

# The tree's targets bind at the tree's own stage. On the routes' parasitics
# a miss is reported without stopping the stage.
set clock_targets_bind 0
source flow/clock_report.tcl
set file [open $reports/groute_congestion.txt w]
puts $file [join $routes "\n"]
close $file
puts [join $routes "\n"]

write_db $results/groute.odb
write_def $results/groute.def
write_guides $results/groute.guide
