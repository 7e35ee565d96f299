# Trial top for a block's abstract: the block in a larger die, every pin
# routed to a port, and its supply straps joined from TopMetal2

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Die with a ring of 120 um round the block
set margin 120.0
set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list 20.16 18.9 [expr {$width - 20.16}] [expr {$height - 18.9}]]
source $platform/make_tracks.tcl
place_inst -name u_block -location [list $margin $margin] -status FIRM
place_pins -hor_layers Metal3 -ver_layers Metal4

# TopMetal2 stripes across the die, joined to the block's straps alone
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 150.0
define_pdn_grid -macro -name block -instances u_block -halo 0
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                incr vias
            }
        }
    }
    puts "supply $net $vias"
}

set_routing_layers -signal Metal2-Metal5
global_route
file delete $::env(VIEW_REPORT)
detailed_route -verbose 0 -output_drc $::env(VIEW_REPORT)
set violations 0
if {[file exists $::env(VIEW_REPORT)]} {
    set file [open $::env(VIEW_REPORT)]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}
puts "violations $violations"
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "routed [llength [$block getNets]] $unrouted"
puts "antenna [check_antennas]"
