# Timing view of the routed block at one corner

source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/views.tcl
source_revision_settings timing_model
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
set name [dict get $view_corners $corner]

# Only this corner's libraries are loaded, so that the view cannot take
# another corner's delays, which would hide hold misses at the top.
foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
read_db $results/final.odb

# The constraints come without set_driving_cell, so that no input driver can
# enter the model's arcs.
read_sdc $::env(VIEW_SDC)
read_spef $views/${top}_$name.spef

write_timing_model -library_name ${top}_$name -cell_name $top $views/${top}_$name.lib
