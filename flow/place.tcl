# Placement of revision A

source flow/settings/common.tcl
source flow/settings/place.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/floorplan.odb
set block [ord::get_db_block]
source flow/timing_setup.tcl
set_routing_layers -signal $signal_layers

# Scan chains, in the order of a first placement by wire length
global_placement -density $place_density
source flow/scan_stitch.tcl

global_placement -timing_driven -routability_driven -incremental -density $place_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_tie_fanout -separation 2.0
repair_design
global_connect

# Legalization
detailed_placement
improve_placement
check_placement -verbose

source flow/checks.tcl
check_macros
check_supplies 0
check_endpoints
source flow/place_report.tcl

write_db $results/place.odb
write_def $results/place.def
