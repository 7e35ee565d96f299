# Netlist, constraints and parasitics of the block, timed by OpenROAD at one
# corner in one mode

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
