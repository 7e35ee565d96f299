# Layout picture from a stage's DEF, drawn by OpenROAD's viewer

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The TopMetal1 straps would hide the cells
save_image -width 1600 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
