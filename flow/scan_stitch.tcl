# Scan chains, eight on core_clk and one on ring_clk
# Each chain runs up one half of a vertical strip and down the other, so that
# it starts and ends near the test pins on the south edge.

set core_chains 8
set ring_chain 8
set scan_masters [dict values $flop_scan_twins]

proc scan_flops_of {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $::scan_masters} {
            lappend found $inst
        }
    }
    return $found
}
set_mode [lindex $modes 0]
set ring_flops [scan_flops_of ring_clk]
set core_flops [scan_flops_of core_clk]
set scan_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_count
    }
}
if {$scan_count != [llength $ring_flops] + [llength $core_flops]} {
    error "[expr {$scan_count - [llength $ring_flops] - [llength $core_flops]}] scan flops are on neither clock"
}

# A synchronizer's first stage must drive its second stage alone, so the two
# stay together in the chain and the first never ends one. A first stage is a
# flop fed by no register of its own clock whose output reaches one data pin.
proc units_of {flops} {
    set own {}
    foreach inst $flops {
        dict set own [$inst getName] 1
    }
    set next {}
    foreach inst $flops {
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set follower [[lindex $loads 0] getInst]
        if {![dict exists $own [$follower getName]]} continue
        set local 0
        foreach pin [get_fanin -to [get_pins [$inst getName]/D]] {
            if {[get_name $pin] eq "Q" && [dict exists $own [get_full_name [get_cells -of_objects $pin]]]} {
                set local 1
                break
            }
        }
        if {!$local} {
            dict set next [$inst getName] $follower
        }
    }
    set followers {}
    dict for {name follower} $next {
        dict set followers [$follower getName] 1
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $followers [$inst getName]]} continue
        set unit [list $inst]
        while {[dict exists $next [$inst getName]]} {
            set inst [dict get $next [$inst getName]]
            lappend unit $inst
        }
        lappend units $unit
    }
    if {[llength [concat {*}$units]] != [llength $flops]} {
        error "scan stitch: [llength $flops] flops but [llength [concat {*}$units]] in the chains"
    }
    puts "scan stitch: [dict size $next] synchronizer first stages kept with their next stage"
    return $units
}

proc unit_x {unit} { lindex [[lindex $unit 0] getLocation] 0 }
proc unit_y {unit} { lindex [[lindex $unit 0] getLocation] 1 }
proc by_x {a b} { expr {[unit_x $a] - [unit_x $b]} }
proc by_y {a b} { expr {[unit_y $a] - [unit_y $b]} }

# Up the west half of a strip, down the east half
proc strip_order {units} {
    set units [lsort -command by_x $units]
    set half [expr {[llength $units] / 2}]
    set west [lsort -command by_y [lrange $units 0 [expr {$half - 1}]]]
    set east [lsort -decreasing -command by_y [lrange $units $half end]]
    return [concat $west $east]
}

# Strips of near-equal flop counts, west to east
proc chains_of {units count} {
    set units [lsort -command by_x $units]
    set total [llength [concat {*}$units]]
    set chains {}
    set strip {}
    set taken 0
    foreach unit $units {
        lappend strip $unit
        incr taken [llength $unit]
        if {$taken >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
            lappend chains [strip_order $strip]
            set strip {}
        }
    }
    lappend chains [strip_order $strip]
    return $chains
}

# Removes a cell whose outputs drive nothing, then the drivers of its inputs
proc remove_if_unused {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        } elseif {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]] > 0} return
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} return
            }
            lappend outputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unused [$iterm getInst]
            }
        }
    }
}

set scan_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set old_drivers {}
proc stitch {chain index} {
    set flops [concat {*}$chain]
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # A buffer of its own drives each scan output, so that no functional net
    # reaches a port. The tie that held the output low goes.
    set out [[$::block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ::old_drivers [[$iterm getInst] getName]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $::block $::scan_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    return [llength $flops]
}

set index 0
foreach chain [chains_of [units_of $core_flops] $core_chains] {
    puts "scan chain $index: [stitch $chain $index] flops on core_clk"
    incr index
}
puts "scan chain $ring_chain: [stitch [strip_order [units_of $ring_flops]] $ring_chain] flops on ring_clk"
foreach name [lsort -unique $old_drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        remove_if_unused $inst
    }
}
