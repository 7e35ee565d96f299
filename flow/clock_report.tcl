# Skew and insertion of the trees
# Sign-off counts registers alone, so the SRAM clock pins are measured here
# with the flops. A pin counts with its latest arrival of the rising edge.

source flow/clock_arrivals.tcl

set macro_pins {}
foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "is_register_clock"] {
        dict set macro_pins [get_full_name $pin] 1
    }
}

set main [lindex $modes 0]
set lines {}
set misses {}
foreach clock {core_clk ring_clk} {
    foreach corner $corners {
        set arrivals [clock_arrivals $clock ${main}_$corner]
        set times [dict values $arrivals]
        set macro_times [dict values [dict filter $arrivals script {name time} { dict exists $macro_pins $name }]]
        set latest [tcl::mathfunc::max {*}$times]
        set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-9s %-5s %5d sinks (%2d SRAM)  insertion %.3f ns  mean %.3f ns  skew %.3f ns" \
            $clock $corner [llength $times] [llength $macro_times] $latest $mean $skew]
        if {[llength $macro_times]} {
            lappend lines [format "%-9s %-5s SRAM clock pins from %.3f to %.3f ns" $clock $corner \
                [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
        if {$clock eq "core_clk" && $corner eq "slow"} {
            if {[llength $macro_times] != 13} {
                lappend misses "core_clk reaches [llength $macro_times] SRAM clock pins, not 13"
            }
            if {$skew > $clock_skew_target} {
                lappend misses [format "core_clk skew %.3f ns is over %.3f ns" $skew $clock_skew_target]
            }
            if {$latest > $clock_insertion_target} {
                lappend misses [format "core_clk insertion %.3f ns is over %.3f ns" $latest $clock_insertion_target]
            }
        }
    }
}
foreach miss $misses {
    lappend lines "over the target: $miss"
}

# Arrivals by tap of the trunk, at both corners
set taps [tap_sinks]
if {[dict size $taps]} {
    set tap_lines [list [format "%-18s %5s  %-23s  %-23s" tap sinks "slow: from, to (ns)" "fast: from, to (ns)"]]
    set slow [tap_arrivals $taps ${main}_slow]
    set fast [tap_arrivals $taps ${main}_fast]
    foreach name [lsort -dictionary [dict keys $taps]] {
        lappend tap_lines [format "%-18s %5d  %.3f %.3f %5.0f ps  %.3f %.3f %5.0f ps" $name \
            [llength [dict get $taps $name]] {*}[lrange [dict get $slow $name] 1 2] \
            [expr {1000 * ([lindex [dict get $slow $name] 2] - [lindex [dict get $slow $name] 1])}] \
            {*}[lrange [dict get $fast $name] 1 2] \
            [expr {1000 * ([lindex [dict get $fast $name] 2] - [lindex [dict get $fast $name] 1])}]]
    }
    set file [open $reports/${stage}_clock_taps.txt w]
    puts $file [join $tap_lines "\n"]
    close $file
    set middles [lmap value [dict values $slow] { lindex $value 0 }]
    lappend lines [format "core_clk  slow  %d taps, middles from %.3f to %.3f ns (by tap in %s_clock_taps.txt)" \
        [dict size $taps] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $stage]
}
set file [open $reports/${stage}_clock.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $misses] && $clock_targets_bind} {
    error "clock report: [join $misses {; }]"
}
if {![llength $misses]} {
    puts [format "clock report: core_clk within %.0f ps of skew and %.2f ns of insertion" \
        [expr {1000 * $clock_skew_target}] $clock_insertion_target]
}
