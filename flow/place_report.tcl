# Placement report

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]

# Utilization counts standard cells without fill, and macros, over the core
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
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Revision B narrows the core from the east until utilization is 56 %
set revision_b_width [expr {($cell_area + $macro_area) / 0.56 / $core_height}]
set revision_b_east [expr {[$core xMin] / double($dbu) + $revision_b_width}]
set macro_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_east [expr {max($macro_east, [[$inst getBBox] xMax] / double($dbu))}]
    }
}

estimate_parasitics -placement
set summary [list \
    [format "core               %.2f x %.2f um" $core_width $core_height] \
    [format "standard cells     %d, %.0f um2" $cell_count $cell_area] \
    [format "macros             %.0f um2" $macro_area] \
    [format "utilization        %.1f %%" $utilization] \
    [format "revision B east    %.1f um (%.1f um west), macros end at %.1f um" \
        $revision_b_east [expr {$core_width - $revision_b_width}] $macro_east]]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        lappend summary [format "setup %-12s worst %.3f ns, total %.3f ns" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    }
}
set file [open $reports/place_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

report_checks -scenes [lindex $modes 0]_slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
