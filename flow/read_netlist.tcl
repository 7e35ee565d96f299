# Netlist, constraints and parasitics of the block, timed at one corner in
# one mode

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/views.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get $view_libs $::env(VIEW_CORNER)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_TOP)

foreach port [get_ports *] {
    puts "port [get_full_name $port] [get_property $port direction]"
}

read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Drivers without parasitics, with the loads that they drive
report_parasitic_annotation -report_unannotated > $::env(VIEW_REPORT)
set file [open $::env(VIEW_REPORT)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
        puts "unannotated $name [llength $loads]"
    }
}
close $file

puts "slack max [worst_slack -max]"
puts "slack min [worst_slack -min]"

# Worst slack of each path group, with the output ports in a group of their
# own. At an output whose budget counts from a reference pin, the timers
# differ in which of the pin's early and late arrivals they take.
group_path -name output_ports -to [all_outputs]
foreach side {max min} {
    set report [file rootname $::env(VIEW_REPORT)]_groups.rpt
    report_checks -path_delay $side -group_path_count 1 -format end -digits 4 > $report
    set file [open $report]
    set group ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group]} {
            set group [string map {" " _} $group]
        } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> slack]} {
            puts "group $side $group $slack"
            set group ""
        }
    }
    close $file
}
