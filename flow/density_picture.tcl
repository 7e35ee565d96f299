# Placement density of a stage's DEF, drawn by OpenROAD's viewer

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The map is only filled when its values are asked for, so it is dumped first
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement ShowLegend 1
    gui::dump_heatmap Placement [file rootname $::env(PICTURE)].csv
    save_image -resolution 2 $::env(PICTURE)
} false
