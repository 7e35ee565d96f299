# Routing congestion of a stage's DEF, drawn by OpenROAD's viewer
# The DEF holds no routes and the viewer cannot read the router's own, so the
# map is the viewer's estimate from pins and nets (RUDY). The gcells that the
# router left over capacity are drawn on it as markers from its report.

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Overflow $::env(CONGESTION_REPORT)]
puts "congestion picture: [$overflow getMarkerCount] gcells over capacity in the router's report"

# The map is only filled when its values are asked for, so it is dumped first
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    gui::dump_heatmap RUDY [file rootname $::env(PICTURE)].csv
    gui::select_marker_category $::overflow
    save_image -resolution 2 $::env(PICTURE)
} false
