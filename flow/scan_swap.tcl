# Scan flops
# Every flop becomes its scan twin under the same name, with its scan enable
# on scan_en. The scan data pins stay open until the chains are stitched.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $flop_scan_twins $master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    # swapMaster refuses a master with more pins, so the cell is made anew
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $flop_scan_twins $master]] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
