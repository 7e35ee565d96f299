# Clock trees of revision A

source flow/settings/common.tcl
source flow/settings/cts.tcl
source_revision_settings cts
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/place.odb
set block [ord::get_db_block]
source flow/timing_setup.tcl
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# Trees of core_clk and ring_clk
# The builder spends skew on timing unless a limit bounds it.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
report_cts -out_file $reports/cts_tree.txt

# Port budgets now count from the tree's mean arrival
set clock_tree_built 1
read_constraints

# Repair and legalization
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

source flow/checks.tcl
check_macros
check_supplies 0
check_endpoints
estimate_parasitics -placement
set stage cts
source flow/timing_report.tcl
set clock_targets_bind 1
source flow/clock_report.tcl

write_db $results/cts.odb
write_def $results/cts.def
