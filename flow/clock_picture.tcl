# Routed clock nets of a stage's DEF over the macros, drawn by OpenROAD's viewer

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Layers/Metal*" visible true
    gui::set_display_controls "Layers/Via*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 2 $::env(PICTURE)
} false
