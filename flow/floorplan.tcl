# Floorplan of revision A

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline
# The ring column sets the core height. The core is whole rows by whole sites,
# and the margins are rounded up to a site across and a row along, so that
# rows, tracks and cell pins share one grid.
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster $ring_master] getHeight] / double($dbu)}]
set ring_stack [expr {8 * $macro_height + 4 * $ring_channel + 3 * $macro_gap}]
set core_rows [expr {int(ceil($ring_stack / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_x0 [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: core %.2f x %.2f um, %d rows" $core_width $core_height $core_rows]

# Tracks
# Metal1 to Metal5 take the cells' own grid in both directions, because the
# kit's default pitches miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macros by master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set ring_macros [macros_of $ring_master]
set store_macros [macros_of $store_master]
if {[llength $ring_macros] != 8 || [llength $store_macros] != 5} {
    error "found [llength $ring_macros] ring and [llength $store_macros] factor store macros, not 8 and 5"
}

# Both SRAMs have every signal pin on the bottom edge of their LEF (Metal2 at
# y = 0). R0 faces the pins down and MX faces them up, so the lower macro of a
# pair is mirrored and both face the channel between them.
proc place_at {name x y orientation} {
    place_macro -macro_name $name -orientation $orientation -exact \
        -location [list [expr {$::core_x0 + $x}] [expr {$::core_y0 + $y}]]
    [$::block findInst $name] setPlacementStatus FIRM
}

# Ring column, pair k holding beat k
# The channels grow to end the stack flush with the top of the core.
set ring_channel [expr {($core_height - 8 * $macro_height - 3 * $macro_gap) / 4}]
set y 0.0
for {set pair 0} {$pair < 4} {incr pair} {
    place_at [lindex $ring_macros [expr {2 * $pair}]] $ring_column_x $y MX
    set y [expr {$y + $macro_height + $ring_channel}]
    place_at [lindex $ring_macros [expr {2 * $pair + 1}]] $ring_column_x $y R0
    set y [expr {$y + $macro_height + $macro_gap}]
}

# Factor column, two pairs and a single macro
set store_channel [expr {($core_height - 5 * $macro_height - $macro_gap) / 3}]
set y 0.0
place_at [lindex $store_macros 0] $factor_column_x $y MX
set y [expr {$y + $macro_height + $store_channel}]
place_at [lindex $store_macros 1] $factor_column_x $y R0
set y [expr {$y + $macro_height + $macro_gap}]
place_at [lindex $store_macros 2] $factor_column_x $y MX
set y [expr {$y + $macro_height + $store_channel}]
place_at [lindex $store_macros 3] $factor_column_x $y R0
set y [expr {$y + $macro_height + $store_channel}]
place_at [lindex $store_macros 4] $factor_column_x $y R0
puts [format "floorplan: ring channels %.2f um, factor store channels %.2f um" $ring_channel $store_channel]

# Revision B keeps every macro
set revision_b_east [expr {$core_x1 - $revision_b_east_shift}]
foreach name [concat $ring_macros $store_macros] {
    if {[[[$block findInst $name] getBBox] xMax] / double($dbu) > $revision_b_east} {
        error "$name reaches past revision B's east edge at [format %.1f $revision_b_east] um"
    }
}

# Rows and halos
# Back-to-back macros stand closer than two halos, so no row is left between them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
set street_x0 [expr {$core_x0 + $centre_street_x}]
set street_x1 [expr {$core_x0 + $factor_column_x}]
set pin_free_x [expr {$die_x1 * (1 - $pin_free_share)}]
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:$core_y0-$core_y1
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region right:$core_y0-$core_y1
set_io_pin_constraint -pin_names [get_ports {ring_in_* ring_out_*}] -region top:$street_x0-$street_x1
set_io_pin_constraint -pin_names [get_ports {core_rst_n ring_clk ring_rst_n scan_*}] -region bottom:$street_x0-$street_x1
place_pin -pin_name core_clk -layer $pin_layer_north_south -force_to_die_boundary \
    -location [list [expr {$core_x0 + $core_clock_pin_x}] 0]
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south -min_distance $pin_spacing \
    -exclude top:$pin_free_x-$die_x1 -exclude bottom:$pin_free_x-$die_x1

# Scan flops, ahead of the constraints, which then name the new cells
source flow/scan_swap.tcl
source flow/timing_setup.tcl

# Capture registers
# The SRAM's clock to A_DOUT leaves about a nanosecond of the period, so each
# read data bit is caught by a register in the first rows past the halo, at
# its pin. They are packed greedily into up to three rows and fixed.
set capture_count 0
foreach name [concat $ring_macros $store_macros] {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set row_y [expr {$core_y0 + ceil(([$box yMax] / double($dbu) + $macro_halo - $core_y0) / $row_height) * $row_height}]
        set step $row_height
    } else {
        set row_y [expr {$core_y0 + floor(([$box yMin] / double($dbu) - $macro_halo - $core_y0) / $row_height - 1) * $row_height}]
        set step [expr {-$row_height}]
    }
    set captures {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] == 0} continue
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "$name/[[$iterm getMTerm] getName] does not drive one register alone"
        }
        lassign [$iterm getAvgXY] found pin_x
        lappend captures [list [expr {$pin_x / double($dbu)}] [[lindex $loads 0] getInst]]
    }
    set row_ends {}
    foreach capture [lsort -real -index 0 $captures] {
        lassign $capture pin_x flop
        set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
        set ideal [expr {$core_x0 + round(($pin_x - $width / 2 - $core_x0) / $site_width) * $site_width}]
        set best {}
        for {set row 0} {$row < 3} {incr row} {
            set x [expr {max($ideal, [expr {[dict exists $row_ends $row] ? [dict get $row_ends $row] : 0}])}]
            if {$best eq "" || $x < [lindex $best 1]} {
                set best [list $row $x]
            }
        }
        lassign $best row x
        dict set row_ends $row [expr {$x + $width}]
        set y [expr {$row_y + $row * $step}]
        set orient [expr {round(($y - $core_y0) / $row_height) % 2 ? "MX" : "R0"}]
        $flop setOrient $orient
        $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $flop setPlacementStatus FIRM
        incr capture_count
    }
}
puts "floorplan: $capture_count capture registers fixed at the SRAM pins"

source flow/pdn.tcl

source flow/checks.tcl
check_macros
check_supplies 1
report_design_area > $reports/floorplan_area.txt

write_db $results/floorplan.odb
write_def $results/floorplan.def
