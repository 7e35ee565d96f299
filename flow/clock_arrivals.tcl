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
