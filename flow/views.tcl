# Netlist, constraints and parasitics of the routed block

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/views.tcl
source_revision_settings views
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/final.odb
set block [ord::get_db_block]
set clock_tree_built 1
source flow/timing_setup.tcl

# Netlist, without the fill cells
write_verilog -remove_cells $fill_cells $views/$top.v

# Parasitics, one extraction scaled for each corner
source flow/cut_resistance.tcl
restore_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
set extracted $views/$top.spef.extracted
write_spef $extracted
set file [open $extracted]
set text [read $file]
close $file
foreach {corner name} $view_corners {
    set scale [dict get $view_spread $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "views: the SPEF gives no capacitance unit of 1 PF"
    }
    set file [open $views/${top}_$name.spef w]
    puts -nonewline $file $scaled
    close $file
}
file delete $extracted

# The port budgets refer to the register nearest the tree's mean arrival,
# which is chosen again with these parasitics, as the route and ECO stages
# choose it.
foreach corner [dict keys $corner_libs] {
    foreach mode $modes {
        read_spef -corner ${mode}_$corner $views/${top}_[dict get $view_corners $corner].spef
    }
}
read_constraints

# Constraints of each mode, written flat with the port budgets taken from the
# routed tree. The writer names the slow library in set_driving_cell, which
# stops read_sdc at any other corner, so the name is dropped.
foreach mode $modes {
    set sdc $views/${top}_$mode.sdc
    write_sdc -mode $mode -digits 4 $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
}

