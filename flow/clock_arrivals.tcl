# Latest arrival of the rising edge at every register clock pin of a clock

proc clock_arrivals {clock scene} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "clock report: $clock has no arrival at [get_full_name $pin] in $scene"
        }
        dict set found [get_full_name $pin] $late
    }
    return $found
}

# Sinks below each tap of core_clk's trunk, down through the leaf trees
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            # The timer's names carry no escapes
            lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[sinks_below [$output getNet]]
            }
        }
    }
    return $found
}

proc tap_sinks {} {
    set found {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[regexp {^clock_tap_(.*)_out$} $name -> tap]} {
            dict set found $tap [sinks_below $net]
        }
    }
    return $found
}

# Earliest, latest and middle arrival below each tap
proc tap_arrivals {tap_sinks scene} {
    set arrivals [clock_arrivals core_clk $scene]
    set result {}
    dict for {name pins} $tap_sinks {
        set times {}
        foreach pin $pins {
            if {![dict exists $arrivals $pin]} {
                error "clock report: $pin below tap $name has no arrival in $scene"
            }
            lappend times [dict get $arrivals $pin]
        }
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        dict set result $name [list [expr {($early + $late) / 2}] $early $late]
    }
    return $result
}
