# Placement of revision B

source flow/settings/common.tcl
source flow/settings/place.tcl
source_revision_settings place
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/floorplan.odb
set block [ord::get_db_block]
source flow/timing_setup.tcl
set_routing_layers -signal $signal_layers

# Frozen netlist
# Revision B may only buffer, size and add hold cells. keep_logic stops pin
# swaps and rebuilt logic, and the database keeps it for the later stages.
# Setup repair here also makes no copies of gates, which keep_logic allows.
set_opt_config -keep_logic 1 -copy_registers off
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_remap}

# Placement
# The scan chains came stitched with the netlist, so one timed placement
# from scratch replaces revision A's two.
global_placement -timing_driven -routability_driven -density $place_density

# Electrical repair
# The SRAM outputs' nets stay as the frozen netlist has them, and the port
# buffers came with it.
set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $macro_outputs]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
global_connect

# Legalization and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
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
