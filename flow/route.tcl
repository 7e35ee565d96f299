# Detailed route of revision A

source flow/settings/common.tcl
source flow/settings/route.tcl
source_revision_settings route
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/groute.odb
set block [ord::get_db_block]
set clock_tree_built 1
source flow/timing_setup.tcl
source flow/route_procs.tcl
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# Antenna diodes on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
puts "route: [count_masters $antenna_diode] antenna diodes after global route"

# Fill cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Metal1 keep-out round the SRAMs
# The macro's Metal1 obstruction is wide metal in its layout, and the deck's
# M1.e wants 0.22 um beside a wide line over a parallel run of 1 um. The router
# keeps only the LEF's 0.18 um from an obstruction, so a strip of routing
# blockage round each macro holds Metal1 wires clear of it.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keep_out [expr {round($macro_metal1_keep_out * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] $x1 $y0
    odb::dbObstruction_create $block $metal1 $x1 [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] $y1
    odb::dbObstruction_create $block $metal1 $x0 $y1 [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]
    odb::dbObstruction_create $block $metal1 [expr {$x0 - $keep_out}] $y0 $x0 [expr {$y1 + $keep_out}]
}

# Detailed route
set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set started [clock seconds]
detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $started}]

# Timing on extracted parasitics, repaired only where a margin is missed
# A repair round works on the spread parasitics, then legalizes and routes
# only the nets that it changed.
read_parasitics route

# Balance of core_clk's taps on the extraction, to the latest tap. Between
# the global and the detailed route the far taps' long legs moved by up to
# 80 ps against the street's taps, which is more than the balance's step.
# Each round routes only the nets that it changed.
source flow/clock_arrivals.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/clock_balance.tcl
set tap_sinks [tap_sinks]
proc tap_middles {} {
    return [tap_arrivals $::tap_sinks [lindex $::modes 0]_slow]
}
proc open_route {} {
    remove_fillers
    global_route -start_incremental
}
proc close_route {} {
    global_connect
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route {*}$::route_options -output_drc $::reports/route_drc.rpt -verbose 1
    filler_placement $::fill_cells
    global_connect
    read_parasitics route
    return [tap_middles]
}
if {[dict size $tap_sinks]} {
    set stage route
    set pad_serial 0
    keep_trunk 0
    set middles [tap_middles]
    puts [format "route: %d taps, middles from %.3f to %.3f ns" [dict size $tap_sinks] {*}[middles_range $middles]]
    balance_taps $middles [lindex [middles_range $middles] 1] open_route close_route \
        $route_balance_rounds $route_trim_steps $route_pad_margin
    keep_trunk 1
}

set stage route_first
source flow/timing_report.tcl
repair_round route $reports/route_drc.rpt

# Checks of the final routes, and the results
# The clock targets bind only after the ECO's trim.
set drc_report $reports/route_drc.rpt
set stage route
set clock_targets_bind 0
source flow/route_checks.tcl
