# Synthesis for layout, run from the repository root by make

source flow/settings/common.tcl

set top $::env(DESIGN_TOP)
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Libraries, cells first since the first file sets the units
read_liberty -dont_use $dont_use_cells {*}[dict get $corner_libs slow]
read_lef $tech_lef $cell_lef {*}$macro_lefs
set_tie_cells -high $tie_high -low $tie_low

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept for the cell count only; logic is optimised across them
set_keep_hierarchy -all -across

set rtl_options [list -top $top]
foreach dir $::env(RTL_INCLUDES) {
    lappend rtl_options -include $dir
}
foreach parameter $::env(RTL_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff [dict get $mode_sdc func]

# An instantiated clock gate that is always enabled would otherwise go
set_dont_touch [get_cells -hierarchical * -filter "ref_name == $clock_gate_master"]

synthesize -stages $out/stages
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells_by_unit.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist -flat $out/synth.v
