# Detailed route of revision A

source flow/settings/common.tcl
source flow/settings/route.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/groute.odb
set block [ord::get_db_block]
set clock_tree_built 1
source flow/timing_setup.tcl
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

proc count_masters {master} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr count
        }
    }
    return $count
}

# Parasitics for the timer, one extraction scaled for each corner
proc read_parasitics {} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::results/route.spef
    set file [open $::results/route.spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set scale [dict get $::extraction_spread $corner]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "route: the SPEF gives no capacitance unit of 1 PF"
        }
        set file [open $::results/route_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        foreach mode $::modes {
            read_spef -corner ${mode}_$corner $::results/route_$corner.spef
        }
    }
}

proc worst_slacks {} {
    set setup {}
    set hold {}
    foreach mode $::modes {
        foreach corner $::corners {
            lappend setup [worst_slack -max -scene ${mode}_$corner]
            lappend hold [worst_slack -min -scene ${mode}_$corner]
        }
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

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
read_parasitics
set stage route_first
source flow/timing_report.tcl
lassign [worst_slacks] setup hold
if {$setup < $setup_margin || $hold < $hold_margin} {
    puts [format "route: setup %.3f ns and hold %.3f ns, repairing" $setup $hold]
    remove_fillers
    global_route -start_incremental
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
}

# Checks of the final routes
set drc_file [open $reports/route_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
set drc_count [regexp -all -nocase -line {^\s*violation type:} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    error "route: $reports/route_drc.rpt lists markers in a form this script does not count"
}
set antenna_count [check_antennas -report_file $reports/route_antenna.txt]
set summary [list \
    "route time          $route_seconds s" \
    "router violations   $drc_count" \
    "antenna violations  $antenna_count" \
    "antenna diodes      [count_masters $antenna_diode]"]
set file [open $reports/route_checks.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

# Written ahead of the last extraction, which drops the router's patches
global_connect
write_db $results/route.odb
write_def $results/route.def
write_verilog $results/route.v

read_parasitics
source flow/checks.tcl
check_macros
check_supplies 0
check_endpoints
set stage route
source flow/timing_report.tcl
set clock_targets_bind 0
source flow/clock_report.tcl
report_wire_length -summary > $reports/route_wire.txt
