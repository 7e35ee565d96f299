# Area and slack of every mode and corner after a stage

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set summary [list [format "%-12s %d cells, %.0f um2, utilization %.1f %%" cells $cell_count $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / [$core dx] / [$core dy]}]]]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        lappend summary [format "%-12s setup %7.3f ns, total %8.3f ns   hold %7.3f ns, total %8.3f ns" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}
set file [open $reports/${stage}_timing.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

set main [lindex $modes 0]
report_checks -scenes ${main}_slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
