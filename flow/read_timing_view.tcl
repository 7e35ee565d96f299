# Ports and clock-to-output of a block's timing view, read back by OpenROAD
# with its abstract through a wrapper that instantiates the block once

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)

foreach port [get_lib_pins -of_objects [get_lib_cells */$::env(DESIGN_TOP)]] {
    puts "port [get_full_name $port] [get_property $port direction]"
}

# Arrival at an output port at the constraints' load. The clock must be
# propagated, or the timer takes the block's own clock tree off the arc.
foreach {clock period output} $::env(VIEW_ARCS) {
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
    set_input_transition 0 [get_ports $clock]
    set_load $::env(VIEW_LOAD) [get_ports $output]
    set_output_delay 0 -clock $clock [get_ports $output]
    foreach side {max min} {
        report_checks -path_delay $side -to [get_ports $output] -digits 4 > $::env(VIEW_REPORT)
        set file [open $::env(VIEW_REPORT)]
        set report [read $file]
        close $file
        if {![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival]} {
            error "read_timing_view: no path from $clock to $output"
        }
        puts "arc $clock $output $side $arrival"
    }
}
