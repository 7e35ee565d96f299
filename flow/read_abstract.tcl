# Pins and obstructions of a block's LEF abstract, read back by OpenROAD

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
if {$master eq "NULL"} {
    error "read_abstract: $::env(VIEW_LEF) has no macro $::env(DESIGN_TOP)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

puts "size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [$master getType]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [microns $box]"
        }
    }
}
foreach box [$master getObstructions] {
    puts "obstruction [[$box getTechLayer] getName] [microns $box]"
}
