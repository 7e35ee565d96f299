# Settings of every stage

# Views of the kit as the open flow's platform carries them, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set ring_master RM_IHPSG13_1P_256x48_c2_bm_bist
set store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $ring_master $store_master]
set wire_rc_script $platform/setRC.tcl

# SRAM abstracts
# The kit's LEF gives the gate area of A_ADDR[2], A_ADDR[3] and their BIST
# twins on Metal3 alone, so our router's check charges them no Metal2, while
# sign-off's check, which applies a gate area to every layer, does. Every
# stage reads copies written by flow/macro_antenna_lef.py into the build
# folder, which state it on Metal2 too. Sign-off reads the kit's own LEF.
set macro_lefs [lmap master $macro_masters { file join $::env(MACRO_LEF_DIR) $master.lef }]

# Corners, slow first
set corners {slow fast}
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              {*}[lmap master $macro_masters { string cat $platform/lib/${master}_slow_1p08V_125C.lib }]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              {*}[lmap master $macro_masters { string cat $platform/lib/${master}_fast_1p32V_m55C.lib }]]]

# Modes, main mode first
set modes {func shift}
set mode_sdc [dict create func flow/sdc/func.sdc shift flow/sdc/shift.sdc]

# Cells
# Flops with QN and the scan flops stay out of the netlist, so that every flop
# is a dfrbpq with an sdfrbpq twin for the scan swap.
set flop_scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set dont_use_cells {
    sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set clock_gate_master sg13g2_slgcp_1

# Layers
# Placement estimates wires without Metal1, which the rails and cell pins
# crowd, and the tree and the routes use it. Clock nets above the leaves are
# held to the two upper layers, so that the tree is balanced on the layers it
# is routed on.
set signal_layers Metal2-Metal5
set route_layers Metal1-Metal5
set clock_trunk_layers Metal4-Metal5
set pin_layer_west_east Metal3
set pin_layer_north_south Metal4

# Sign-off reads the extraction rules with the capacitance 12 % up at the
# slow corner and 12 % down at the fast one, and so do our checks after
# routing and the balance of the clock trunk
set extraction_spread {slow 1.12 fast 0.88}

# Clock targets at the slow corner, over the flops and the SRAM clock pins
set clock_skew_target 0.150
set clock_insertion_target 2.2

# Revision settings
# A later revision runs the same stage scripts on its own database, and its
# folder of settings (REVISION_SETTINGS) is read after each stage's own.
proc source_revision_settings {stage} {
    if {![info exists ::env(REVISION_SETTINGS)]} {
        return
    }
    set file $::env(REVISION_SETTINGS)/$stage.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
