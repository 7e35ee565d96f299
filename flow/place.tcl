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

# SRAM outputs
# Nothing may stand between an SRAM output and its capture register, and no
# cell could meet the 6.4e-14 pF limit that the SRAM's Liberty gives there.
# The nets are kept from the timing-driven placement too, which buffers nets
# as it goes and had put a buffer on 700 of the 704.
set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $macro_outputs]

# Scan chains, in the order of a first placement by wire length
global_placement -density $place_density
source flow/scan_stitch.tcl

global_placement -timing_driven -routability_driven -incremental -density $place_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Each port keeps its own buffer through the repairs. Setup repair once
# moved half the load of core_rst_n from its buffer back onto the port.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_tie_fanout -separation 2.0
repair_design -slew_margin $slew_margin
global_connect

# Legalization and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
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
write_verilog $results/place.v
