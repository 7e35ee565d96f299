# Floorplan of revision B on revision A's placed database

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source_revision_settings floorplan
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/revb/floorplan_checks.tcl

# Revision A's pins and macros, for the checks at the end
set old_die [$block getDieArea]
set old_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    dict set old_pins [$bterm getName] [pin_shapes $bterm]
}
set old_macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set old_macros [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

# Outline
# The core keeps revision A's rows, margins and west edge. Its width is the
# widest whole number of sites at which utilization still reaches the target.
set core [$block getCoreArea]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]
set area [cell_and_macro_area]
set core_sites [expr {int(floor($area / $utilization_target / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [microns [$old_die yMax]]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set utilization [expr {$area / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um (%d sites), die %.2f x %.2f um, utilization %.3f %%" \
    $core_width $core_height $core_sites $die_x1 $die_y1 [expr {100 * $utilization}]]

# Tracks as in revision A, over the new die
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Standard cells
# Every cell but the capture registers is placed anew. The capture registers
# stay where revision A fixed them, beside macros that do not move. Revision
# A's placement put a buffer behind most SRAM outputs, so the search passes
# through buffers to the register.
proc capture_register {net} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D"} {
            return [$inst getName]
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [capture_register [[$inst findITerm X] getNet]]
        }
    }
    return ""
}
set captures {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set capture [capture_register [$iterm getNet]]
        if {$capture eq ""} {
            error "[$inst getName]/[[$iterm getMTerm] getName] reaches no register"
        }
        lappend captures $capture
    }
}
set capture_places [dict create]
foreach name $captures {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "capture register $name is not fixed in revision A's database"
    }
    dict set capture_places $name [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus UNPLACED
    }
}

# Rows and halos
# The rows are cut while no standard cell is placed, since cut_rows leaves a
# row whole if it holds one. The Metal1 keep-out round each macro is drawn by
# the route stage, as in revision A.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

dict for {name place} $capture_places {
    set inst [$block findInst $name]
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
puts "floorplan: [dict size $capture_places] capture registers fixed again at the SRAM pins"

# Input strip
# At 56 % the placer fills the input strip beside the back-to-back ring
# macros, where the north-south routes between the west pins and the ring
# channels pass. The placer keeps out of a partial blockage almost as it does
# of a full one, and leaves the strip empty.
create_blockage -max_density $input_strip_density \
    -region [list $core_x0 $core_y0 [expr {$core_x0 + $ring_column_x}] $core_y1]

# East pins
# Each east pin moves west with the edge and keeps its layer, size and y, so
# its order and its distance from the southeast corner stay.
set east_shift [expr {[$old_die xMax] - round($die_x1 * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $old_pins $name]} continue
    lassign [lindex [dict get $old_pins $name] 0] layer x0 y0 x1 y1
    if {$x1 != [$old_die xMax]} continue
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [list [microns [expr {($x0 + $x1) / 2 - $east_shift}]] [microns [expr {($y0 + $y1) / 2}]]] \
        -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

# Power grid
# Revision A's grid and supply pins are taken out and the grid is built anew
# over the new core.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
source flow/pdn.tcl

# Checks
source flow/checks.tcl
check_macros
check_supplies 1
check_outline
check_macros_kept $old_macros
check_pins $old_pins $old_die
report_design_area > $reports/floorplan_area.txt

write_db $results/floorplan.odb
write_def $results/floorplan.def
