# Metal-only ECO of revision nve_revb_eco1 on revision B's final database:
# the plan's gates and registers taken from spare cells, then the touched
# nets routed again

source flow/settings/common.tcl
source flow/settings/groute.tcl
source flow/settings/route.tcl
source flow/settings/eco1.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_tree_built 1
source flow/timing_setup.tcl
source $::env(ECO_PLAN)
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
source flow/route_procs.tcl

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Names in the plan are the netlist's, with brackets unescaped
proc find_net {name} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc register_inst {name} {
    set prefix "$name\$_"
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string range $plain 0 [string length $prefix]-1] eq $prefix} {
            return $inst
        }
    }
    error "eco: no register $name"
}

proc middle_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_point [$iterm getInst]]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Free spares
# A spare is free while no output of it is on a net
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

proc take_spare {master point} {
    if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
        error "eco: no free spare $master"
    }
    set best {}
    foreach inst [dict get $::free $master] {
        lassign [inst_point $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    lassign $best inst distance
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
    return [list $inst $distance]
}

# Nets whose pins change, whose wires are routed again
set touched {}
set scan_joins {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# A spare's input leaves its tie net
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $net setDoNotTouch 0
    $iterm disconnect
    touch $net
}

proc place_of {source} {
    lassign $source kind value
    switch $kind {
        net { return [driver_point [find_net $value]] }
        register { return [dict get $::register_points $value] }
        gate { return [dict get $::gate_points $value] }
        constant { return {} }
    }
}

# Places
# A new register goes to the middle of the registers it talks to, a gate to
# the middle of its inputs' drivers and of the register pins it drives.
set register_points {}
foreach register $eco_registers {
    lassign $register name master output inputs talks
    dict set register_points $name [middle_of [lmap other $talks { inst_point [register_inst $other] }]]
}
set gate_points {}
set gate_loads {}
foreach connection $eco_connections {
    lassign $connection instance pin released source
    dict lappend gate_loads [lindex $source 1] [inst_point [find_inst $instance]]
}
foreach gate $eco_gates {
    lassign $gate id master output inputs
    set points [expr {[dict exists $gate_loads $id] ? [dict get $gate_loads $id] : {}}]
    foreach {pin source} $inputs {
        set point [place_of $source]
        if {$point ne ""} {
            lappend points $point
        }
    }
    dict set gate_points $id [middle_of $points]
}

# Spares taken, nearest first
set mapping {}
set outputs {}
foreach register $eco_registers {
    lassign $register name master output inputs talks
    # A register takes a spare of its scan twin
    if {[dict exists $flop_scan_twins $master]} {
        set master [dict get $flop_scan_twins $master]
    }
    lassign [take_spare $master [dict get $register_points $name]] inst distance
    lappend mapping [list $name $master [$inst getName] $distance]
    dict set outputs $name [list $inst $output]
}
foreach gate $eco_gates {
    lassign $gate id master output inputs
    lassign [take_spare $master [dict get $gate_points $id]] inst distance
    lappend mapping [list $id $master [$inst getName] $distance]
    dict set outputs $id [list $inst $output]
}

# New nets on the taken spares' outputs
set new_nets {}
dict for {name taken} $outputs {
    lassign $taken inst pin
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block eco_[string map {. _ [ _ ] _} $name]]
    [$inst findITerm $pin] connect $net
    dict set new_nets $name $net
    touch $net
}

proc net_of {source} {
    lassign $source kind value
    switch $kind {
        net { return [find_net $value] }
        register - gate { return [dict get $::new_nets $value] }
    }
    error "eco: cannot connect $source"
}

# Inputs of the taken spares. A constant input stays on its tie net.
foreach entry [concat $eco_registers $eco_gates] {
    lassign $entry name master output inputs
    set inst [lindex [dict get $outputs $name] 0]
    foreach {pin source} $inputs {
        if {[lindex $source 0] eq "constant"} continue
        set iterm [$inst findITerm $pin]
        untie $iterm
        set net [net_of $source]
        $iterm connect $net
        touch $net
    }
}

# Changed registers' pins move to the new logic
foreach connection $eco_connections {
    lassign $connection instance pin released source
    set iterm [[find_inst $instance] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne [[find_net $released] getName]} {
        error "eco: $instance/$pin is not on $released"
    }
    $iterm disconnect
    touch $old
    set net [net_of $source]
    $iterm connect $net
    touch $net
}

# Scan
# A taken flop joins the chain just ahead of the nearest scan flop on its own
# leaf clock net, so that its shift paths meet no skew. It takes the scan
# enable from the nearest scan flop whose enable net has room under the
# fanout limit.
proc scan_enable_near {flop} {
    set point [inst_point $flop]
    set best {}
    foreach inst [$::block getInsts] {
        if {$inst eq $flop || [string match spare_* [$inst getName]]} continue
        set enable [$inst findITerm SCE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
        if {[llength [[$enable getNet] getITerms]] > $::eco_max_fanout} continue
        lassign [inst_point $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list [$enable getNet] $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no scan enable net with room near [$flop getName]"
    }
    return [lindex $best 0]
}

foreach register $eco_registers {
    set name [lindex $register 0]
    set flop [lindex [dict get $outputs $name] 0]
    set point [inst_point $flop]
    set next {}
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $flop || [string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
        lassign [inst_point $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$next eq "" || $distance < [lindex $next 1]} {
            set next [list $inst $distance]
        }
    }
    if {$next eq ""} {
        error "eco: no scan flop shares the clock net of [$flop getName]"
    }
    set next [lindex $next 0]
    set chain [[$next findITerm SCD] getNet]
    set enable [scan_enable_near $flop]
    foreach pin {SCD SCE} {
        untie [$flop findITerm $pin]
    }
    [$flop findITerm SCD] connect $chain
    [$flop findITerm SCE] connect $enable
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [dict get $new_nets $name]
    touch $chain
    touch $enable
    lappend scan_joins [list $name [$flop getName] [$next getName]]
}

# A net left with its driver alone goes, and the driver's output is open
set gone {}
foreach net $touched {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        lappend gone [$net getName]
    }
}
set touched [lmap net $touched { expr {[$net getName] in $gone ? [continue] : $net} }]
foreach name $gone {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
}

# Route of the touched nets alone. No cell is placed, so the fill stays.
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment
foreach layer $eco_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
# Without timing the router adds no repeater for an antenna, and the change's
# nets, routed first, keep to their guides' layers.
set started [clock seconds]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -no_timing \
    -first_nets [lmap net $touched { $net getName }] -output_drc $reports/final_drc.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $started}]
global_connect

# Mapping, and the rerouted nets with their layers
set lines {}
lappend lines [format "%-34s %-16s %-34s %s" cell master spare "distance (um)"]
foreach entry $mapping {
    lassign $entry name master spare distance
    lappend lines [format "%-34s %-16s %-34s %6.1f" $name $master $spare $distance]
}
lappend lines ""
lappend lines [format "%-40s %5s %s" net pins layers]
foreach net $touched {
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set starts [lmap kind {PATH JUNCTION SHORT VWIRE} { set ::odb::dbWireDecoder_$kind }]
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $starts} {
                lappend layers [[$decoder getLayer] getName]
            }
        }
    }
    lappend lines [format "%-40s %5d %s" [$net getName] [llength [$net getITerms]] [lsort -unique $layers]]
}
lappend lines ""
foreach join $scan_joins {
    lassign $join name flop next
    lappend lines "scan: $name ($flop) joins the chain ahead of $next"
}
lappend lines "nets left with their driver alone and removed: [llength $gone] ([join $gone {, }])"
set file [open $reports/eco_changes.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Checks and results as after the route stage, without repair
set drc_report $reports/final_drc.rpt
set stage final
set clock_targets_bind 1
source flow/route_checks.tcl

# Timing of the ring domain and of the registers that the change drives, by
# mode and corner, on the extraction that the checks above read
proc worst_at {pins flag scene} {
    with_output_to_variable text {
        report_checks -path_delay $flag -scene $scene -to $pins -format end -group_path_count 1
    }
    set slacks [regexp -all -inline -line {(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text]
    if {![llength $slacks]} {
        error "eco: no path ends at the pins asked for in $scene"
    }
    return [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
}
set changed_pins {}
foreach connection $eco_connections {
    lappend changed_pins [get_pins "[[find_inst [lindex $connection 0]] getName]/[lindex $connection 1]"]
}
foreach register $eco_registers {
    lappend changed_pins [get_pins "[[lindex [dict get $outputs [lindex $register 0]] 0] getName]/D"]
}
set lines [list [format "%-12s %-26s %8s %8s" scene endpoints setup hold]]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        foreach {label pins} [list "ring_clk registers" [all_registers -clock ring_clk -data_pins] "changed registers" $changed_pins] {
            lappend lines [format "%-12s %-26s %8.3f %8.3f" $scene $label \
                [worst_at $pins max $scene] [worst_at $pins min $scene]]
        }
    }
}
set file [open $reports/eco_timing.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
