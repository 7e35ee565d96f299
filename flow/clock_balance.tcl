# Balance of core_clk's taps by pads on the trunk
#
# Pads go ahead of each tap's driver until every tap's middle comes to the
# target. A slow pad (sg13g2_buf_2) and a fast one (the trunk's buffer) give
# steps of about 0.1 ns, and each tap's pad delays are learned from what its
# own pads did. What is left is taken up by the sizes of the tap's driver and
# of its pads, in either direction. The caller gives two commands: one that opens a change
# (an incremental global route, say) and one that closes it, legalizes and
# estimates the parasitics again.

proc tap_pads {name} {
    set found {}
    set input [[$::block findInst clock_tap_$name] findITerm A]
    while 1 {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
            return $found
        }
        lappend found [$driver getName]
        set input [$driver findITerm A]
    }
}

proc add_pad {name master} {
    set tap [$::block findInst clock_tap_$name]
    set dbu [$::block getDbUnitsPerMicron]
    set location [lmap value [$tap getLocation] { expr {$value / double($dbu)} }]
    set number [incr ::pad_serial]
    insert_buffer -buffer_cell $master -load_pins [get_pins clock_tap_$name/A] -location $location \
        -buffer_name clock_pad_${::stage}_$number -net_name clock_pad_wire_${::stage}_$number
    [[$tap findITerm A] getNet] setSigType CLOCK
}

proc remove_pad {name} {
    set input [[$::block findInst clock_tap_$name] findITerm A]
    set net [$input getNet]
    set pad [$::block findInst [lindex [tap_pads $name] 0]]
    set feed [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $feed
}

proc middles_range {middles} {
    set values [lmap value [dict values $middles] { lindex $value 0 }]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The next size in the trim's list, weaker (step 1) or stronger (step -1)
proc next_size {master step} {
    set at [lsearch -exact $::trim_sizes $master]
    if {$at < 0 || $at + $step < 0} {
        return ""
    }
    return [lindex $::trim_sizes [expr {$at + $step}]]
}

# Latest arrival of core_clk's rising edge at a pin
proc pin_arrival {pin scene} {
    set head "(core_clk ^) r "
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock balance: core_clk has no arrival at $pin in $scene"
    }
    return $late
}

# Delay of each pad that stands, by tap and kind, from the pad's input to
# the next cell's input
proc pad_delays {scene} {
    set found {}
    foreach name [dict keys $::tap_sinks] {
        set next clock_tap_$name/A
        foreach pad [tap_pads $name] {
            set master [[[$::block findInst $pad] getMaster] getName]
            set delay [expr {[pin_arrival $next $scene] - [pin_arrival $pad/A $scene]}]
            dict lappend found $name $master $delay
            set next $pad/A
        }
    }
    return $found
}

# Of a tap's driver or pads, the one that can go a size the given way and
# is furthest from the other end: the strongest to be made weaker, the
# weakest to be made stronger
proc pick_cell {cells way} {
    set best ""
    set best_at ""
    foreach cell $cells {
        set master [[[$::block findInst $cell] getMaster] getName]
        if {[next_size $master $way] eq ""} continue
        set at [lsearch -exact $::trim_sizes $master]
        if {$best eq "" || ($way > 0 && $at < $best_at) || ($way < 0 && $at > $best_at)} {
            set best $cell
            set best_at $at
        }
    }
    return $best
}

# Rounds of pads, then steps of the size trim. Returns the last middles. A
# margin above 0 scales a pad's delay where a single pad is weighed.
# Each tap's pads start from the delays that its own standing pads show,
# else from the mean of all standing pads of that kind, else from the
# settings.
proc balance_taps {middles target open close rounds steps margin} {
    set scene [lindex $::modes 0]_slow
    set standing [pad_delays $scene]
    set kinds [dict create {*}$::pad_buffers]
    foreach master [dict keys $kinds] {
        set values {}
        dict for {name pairs} $standing {
            foreach {kind delay} $pairs {
                if {$kind eq $master} {
                    lappend values $delay
                }
            }
        }
        if {[llength $values]} {
            dict set kinds $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    set delays {}
    dict for {name value} $middles {
        dict set delays $name $kinds
        if {[dict exists $standing $name]} {
            foreach {kind delay} [dict get $standing $name] {
                if {[dict exists $kinds $kind]} {
                    dict set delays $name $kind $delay
                }
            }
        }
    }
    puts "clock balance: first pad delays [dict map {kind delay} $kinds { format %.3f $delay }]"
    set slow [lindex $::pad_buffers 0]
    set fast [lindex $::pad_buffers 2]
    for {set round 1} {$round <= $rounds} {incr round} {
        set added {}
        set removed {}
        uplevel #0 $open
        dict for {name value} $middles {
            set short [expr {$target - [lindex $value 0]}]

            # Past the target by more than half a fast pad, the last pad goes
            if {$short < -0.5 * [dict get $delays $name $fast] && [llength [tap_pads $name]]} {
                remove_pad $name
                dict set removed $name 1
                continue
            }

            # Far short of the target, several slow pads go in at once
            set bulk [expr {int(floor($::bulk_share * $short / [dict get $delays $name $slow]))}]
            if {$bulk >= 2} {
                for {set count 0} {$count < $bulk} {incr count} {
                    add_pad $name $slow
                }
                dict set added $name [list $slow $bulk]
                continue
            }

            # Otherwise one pad, where it brings the tap nearer. On routed
            # wires a new pad costs more than the standing ones did, so with a
            # margin given a pad goes in only where that much of it fits.
            set choice {}
            dict for {master delay} [dict get $delays $name] {
                set error [expr {abs($short - $delay)}]
                if {$margin > 0 && $margin * $delay > $short} continue
                if {$error < $short - $::trim_tolerance && ($choice eq "" || $error < [lindex $choice 1])} {
                    set choice [list $master $error]
                }
            }
            if {$choice ne ""} {
                add_pad $name [lindex $choice 0]
                dict set added $name [list [lindex $choice 0] 1]
            }
        }
        if {![dict size $added] && ![dict size $removed]} {
            uplevel #0 $close
            break
        }
        set after [uplevel #0 $close]
        dict for {name value} $added {
            lassign $value master count
            dict set delays $name $master \
                [expr {max(0.02, ([lindex [dict get $after $name] 0] - [lindex [dict get $middles $name] 0]) / $count)}]
        }

        # Pads that took their tap past the target and further from it than
        # before come out again. The sizes below can't pull a tap back whose
        # driver is already the strongest.
        set undone {}
        dict for {name value} $added {
            set before [lindex [dict get $middles $name] 0]
            set now [lindex [dict get $after $name] 0]
            if {$now > $target + $::trim_tolerance && abs($target - $now) >= abs($target - $before)} {
                dict set undone $name [lindex $value 1]
            }
        }
        if {[dict size $undone]} {
            uplevel #0 $open
            dict for {name count} $undone {
                for {set index 0} {$index < $count} {incr index} {
                    remove_pad $name
                }
            }
            set after [uplevel #0 $close]
            puts "clock balance: pads taken out again on [dict size $undone] taps that they took past the target"
        }
        set middles $after
        puts [format "clock balance: round %d added pads on %d taps and took one off %d, middles from %.3f to %.3f ns" \
            $round [dict size $added] [dict size $removed] {*}[middles_range $middles]]
    }

    # Sizes of the tap's driver and of its pads, one cell and one size at a
    # time, weaker where the tap is short of the target and stronger where it
    # is past it, kept where the tap comes nearer the target without passing
    # it
    for {set step 1} {$step <= $steps} {incr step} {
        foreach knob {tap pad} {
            set tried {}
            uplevel #0 $open
            dict for {name value} $middles {
                set short [expr {$target - [lindex $value 0]}]
                if {abs($short) <= $::trim_tolerance} continue
                set way [expr {$short > 0 ? 1 : -1}]
                set cells [expr {$knob eq "tap" ? "clock_tap_$name" : [tap_pads $name]}]
                set cell [pick_cell $cells $way]
                if {$cell eq ""} continue
                set master [[[$::block findInst $cell] getMaster] getName]
                replace_cell $cell [next_size $master $way]
                lappend tried [list $name $cell $master]
            }
            set after [uplevel #0 $close]
            set undone 0
            uplevel #0 $open
            foreach try $tried {
                lassign $try name cell master
                set before [lindex [dict get $middles $name] 0]
                set now [lindex [dict get $after $name] 0]
                set passed [expr {$before < $target && $now > $target + $::trim_tolerance}]
                if {$passed || abs($target - $now) >= abs($target - $before)} {
                    replace_cell $cell $master
                    incr undone
                }
            }
            set middles [uplevel #0 $close]
            puts [format "clock balance: %s drivers one size nearer on %d taps, kept on %d, middles from %.3f to %.3f ns" \
                $knob [llength $tried] [expr {[llength $tried] - $undone}] {*}[middles_range $middles]]
        }
    }
    return $middles
}

# The trunk is kept from the repairs, and opened only to balance it
proc keep_trunk {keep} {
    set cells [get_cells -quiet {clock_root_* clock_hub_* clock_head_* clock_bus_* clock_corner_* clock_repeater_* clock_tap_* clock_pad_*}]
    set nets [get_nets -quiet {clock_spine_* clock_hub_* clock_head_* clock_bus_* clock_leg_* clock_repeater_* clock_pad_*}]
    if {$keep} {
        set_dont_touch $cells
        set_dont_touch $nets
    } else {
        unset_dont_touch $cells
        unset_dont_touch $nets
    }
}
