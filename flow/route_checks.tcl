# Checks of the final routes, and the stage's results
# Expects stage, drc_report, route_seconds and clock_targets_bind.

set drc_file [open $drc_report]
set drc_text [read $drc_file]
close $drc_file
set drc_count [regexp -all -nocase -line {^\s*violation type:} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    error "$stage: $drc_report lists markers in a form this script does not count"
}
set antenna_count [check_antennas -report_file $reports/${stage}_antenna.txt]
set summary [list \
    "route time          $route_seconds s" \
    "router violations   $drc_count" \
    "antenna violations  $antenna_count" \
    "antenna diodes      [count_masters $antenna_diode]"]
set file [open $reports/${stage}_checks.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

# Written ahead of the last extraction, which drops the router's patches
global_connect
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v

# The port budgets refer to the register nearest the tree's mean arrival,
# chosen again on the extracted parasitics.
read_parasitics $stage
read_constraints
source flow/checks.tcl
check_macros
check_supplies 0
check_endpoints
source flow/timing_report.tcl
source flow/clock_report.tcl
report_wire_length -summary > $reports/${stage}_wire.txt
