# Hand-off views

# Corners by the kit's names. The SRAMs' fast view is characterized at -55 C,
# and the block's fast view is named after the cells' -40 C.
set view_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set view_libs [dict create]
foreach {corner name} $view_corners {
    set macro_name [expr {$corner eq "fast" ? "fast_1p32V_m55C" : $name}]
    dict set view_libs $corner [list $platform/lib/sg13g2_stdcell_$name.lib \
        {*}[lmap master $macro_masters { string cat $platform/lib/${master}_$macro_name.lib }]]
}

# Capacitance scale of each corner's parasitics, the sign-off spread with the
# rules' own values at the typical corner
set view_spread [dict merge $extraction_spread {typ 1.0}]
