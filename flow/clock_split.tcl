# Core_clk's arrivals by tap, split at the tap, on one stage's database

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/groute.tcl
source_revision_settings groute
set results $::env(RESULTS_DIR)
set stage $::env(SPLIT_STAGE)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set clock_tree_built 1
source flow/timing_setup.tcl
source flow/clock_arrivals.tcl
source flow/clock_balance.tcl
set scene [lindex $modes 0]_slow

# Parasitics as the stage's balance read them
if {$stage eq "groute"} {
    set_routing_layers -signal $route_layers -clock $clock_trunk_layers
    scale_wire_capacitance [dict get $extraction_spread slow]
    estimate_parasitics -global_routing
} else {
    read_spef -corner $scene $results/${stage}_slow.spef
}

# One line a tap: the trunk up to the first pad, the pads and tap driver,
# and the leaf tree below the tap driver's output to the middle of its sinks
set tap_sinks [tap_sinks]
set file [open $::env(SPLIT_REPORT) w]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
puts $file [format "%-16s %6s %5s %-16s %8s %8s %8s %8s %8s %8s" tap sinks pads driver trunk tap_in tap_out middle leg height]
dict for {name arrivals} [tap_arrivals $tap_sinks $scene] {
    lassign [[$block findInst clock_tap_$name] getLocation] tap_x tap_y
    set leg 0.0
    set corner [$block findInst clock_corner_$name]
    if {$corner ne "NULL"} {
        set leg [expr {abs($tap_x - [lindex [$corner getLocation] 0]) / double($dbu)}]
    }
    set pads [tap_pads $name]
    set first clock_tap_$name/A
    if {[llength $pads]} {
        set first [lindex $pads end]/A
    }
    set driver [[[$block findInst clock_tap_$name] getMaster] getName]
    puts $file [format "%-16s %6d %5d %-16s %8.4f %8.4f %8.4f %8.4f %8.1f %8.1f" $name \
        [llength [dict get $tap_sinks $name]] [llength $pads] $driver \
        [pin_arrival $first $scene] [pin_arrival clock_tap_$name/A $scene] \
        [pin_arrival clock_tap_$name/X $scene] [lindex $arrivals 0] $leg [expr {($tap_y - $core_y0) / double($dbu)}]]
}
close $file
