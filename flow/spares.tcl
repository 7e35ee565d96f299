# Spare cells of both revisions, in clusters over every clock region

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/spares.tcl
source_revision_settings spares
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach lib [concat {*}[dict values $corner_libs]] {
    read_liberty $lib
}
read_db $results/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/timing_setup.tcl
source flow/clock_regions.tcl

# Cluster middles
# Each region is cut into equal boxes of at most spare_box on a side. The
# register ring node gets a cluster of its own, at the middle of its cells.
set clusters {}
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $spare_box))}]
    set rows [expr {int(ceil(($y1 - $y0) / $spare_box))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            lappend clusters [list ${name}_[expr {$column * $rows + $row}] $name $x $y]
        }
    }
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match ${spare_ring_node}.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
        incr count
    }
}
if {$count == 0} {
    error "spares: no cell of $spare_ring_node"
}
set node_x [expr {$sum_x / $count}]
set node_y [expr {$sum_y / $count}]
lappend clusters [list ring_node [region_of $node_x $node_y] $node_x $node_y]
puts [format "spares: %d clusters, the ring node's at %.1f %.1f um" [llength $clusters] $node_x $node_y]

# Free sites
# Every row keeps its cells' spans, in sites from the row's start. A spare
# goes to the free span that lies nearest the cluster's middle.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    dict set row_spans $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site [$row getOrient] {}]
}
set row_height [expr {[lindex [dict get $row_spans [lindex [dict keys $row_spans] 0]] 3] \
    - [lindex [dict get $row_spans [lindex [dict keys $row_spans] 0]] 1]}]
set rows_at {}
dict for {row span} $row_spans {
    dict lappend rows_at [lindex $span 1] $row
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} continue
    foreach row [dict get $rows_at [$box yMin]] {
        set span [dict get $row_spans $row]
        if {[$box xMax] <= [lindex $span 0] || [$box xMin] >= [lindex $span 2]} continue
        dict set row_spans $row [lreplace $span 6 6 [concat [lindex $span 6] [list [list [$box xMin] [$box xMax]]]]]
    }
}
# Placement blockages, partial ones included, count as taken
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {row span} $row_spans {
        if {[lindex $span 1] < [$box yMin] || [lindex $span 1] >= [$box yMax]} continue
        if {[$box xMax] <= [lindex $span 0] || [$box xMin] >= [lindex $span 2]} continue
        dict set row_spans $row [lreplace $span 6 6 [concat [lindex $span 6] [list [list [$box xMin] [$box xMax]]]]]
    }
}
dict for {row span} $row_spans {
    dict set row_spans $row [lreplace $span 6 6 [lsort -integer -index 0 [lindex $span 6]]]
}

# The street's centre line, kept free for the trunk's buses
set street_keep [list [expr {round(($street_x - $spare_street_clearance) * $dbu)}] \
    [expr {round(($street_x + $spare_street_clearance) * $dbu)}]]

# Nearest free place for a cell of this width to a point, inside a box
proc free_place {width x y box} {
    lassign [lmap value $box { expr {round($value * $::dbu)} }] box_x0 box_y0 box_x1 box_y1
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    set best {}
    set rows {}
    dict for {row span} $::row_spans {
        set row_y [lindex $span 1]
        if {$row_y < $box_y0 || $row_y + $::row_height > $box_y1} continue
        lappend rows [list [expr {abs($row_y + $::row_height / 2 - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry distance_y row
        if {$best ne "" && $distance_y >= [lindex $best 0]} break
        lassign [dict get $::row_spans $row] row_x0 row_y row_x1 - site orient taken
        set free_x0 [expr {max($row_x0, $box_x0)}]
        set gaps {}
        set spans [lsort -integer -index 0 [concat $taken [list $::street_keep]]]
        foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
            lassign $span span_x0 span_x1
            lappend gaps [list $free_x0 [expr {min($span_x0, $box_x1, $row_x1)}]]
            set free_x0 [expr {max($free_x0, $span_x1)}]
        }
        foreach gap $gaps {
            lassign $gap gap_x0 gap_x1
            # Whole sites from the row's start
            set first [expr {$row_x0 + int(ceil(($gap_x0 - $row_x0) / double($site))) * $site}]
            set last [expr {$row_x0 + int(floor(($gap_x1 - $width - $row_x0) / double($site))) * $site}]
            if {$last < $first} continue
            set want [expr {$row_x0 + round(($x - $width / 2 - $row_x0) / double($site)) * $site}]
            set place_x [expr {min(max($want, $first), $last)}]
            set cost [expr {$distance_y + abs($place_x + $width / 2 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $place_x $row_y $orient]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place for a cell of [expr {$width / double($::dbu)}] um near [format {%.1f %.1f} \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] um"
    }
    lassign $best cost row place_x place_y orient
    set span [dict get $::row_spans $row]
    dict set ::row_spans $row [lreplace $span 6 6 \
        [lsort -integer -index 0 [concat [lindex $span 6] [list [list $place_x [expr {$place_x + $width}]]]]]]
    return [list $place_x $place_y $orient]
}

proc add_spare {master name x y box} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no cell $master in the library"
    }
    lassign [free_place [$cell getWidth] $x $y $box] place_x place_y orient
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    return $inst
}

# Inputs tied low, resets tied high, each tie cell at most spare_tie_fanout
# inputs. Tie nets are held from every repair.
proc tie_inputs {prefix pins level x y box} {
    set master [lindex [dict get [list low $::tie_low high $::tie_high] $level] 0]
    set port [lindex [dict get [list low $::tie_low high $::tie_high] $level] 1]
    set number 0
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set tie [add_spare $master ${prefix}_tie${level}_$number $x $y $box]
        lappend ties $tie
        set net [odb::dbNet_create $::block ${prefix}_${level}_$number]
        [$tie findITerm $port] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr number
    }
    return $ties
}

# A region that a placement blockage covers holds no register and gets no
# cluster (the input strip of revision B)
proc has_room {box} {
    lassign [lmap value $box { expr {round($value * $::dbu)} }] box_x0 box_y0 box_x1 box_y1
    dict for {row span} $::row_spans {
        lassign $span row_x0 row_y row_x1 - - - taken
        if {$row_y < $box_y0 || $row_y + $::row_height > $box_y1} continue
        set free_x0 [expr {max($row_x0, $box_x0)}]
        foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
            if {min([lindex $span 0], $box_x1, $row_x1) - $free_x0 >= round($::spare_box * $::dbu / 10)} {
                return 1
            }
            set free_x0 [expr {max($free_x0, [lindex $span 1])}]
        }
    }
    return 0
}

# Clusters
# Gates are held from every repair and from the tree builder. The flops are
# left free, since the tree builder stops on a held flop, and their data,
# scan and reset pins hang on held tie nets. No spare joins a scan chain
# until an ECO takes it.
set core_clock [$block findNet core_clk]
set ring_clock [$block findNet ring_clk]
set spare_count 0
set spare_area 0
set placed {}
set skipped {}
foreach cluster $clusters {
    lassign $cluster name region x y
    set box [lrange [dict get $regions $region] 0 3]
    if {![has_room $box]} {
        lappend skipped $name
        continue
    }
    set prefix spare_$name
    set low_pins {}
    set high_pins {}
    set gates {}
    set cells {}
    foreach {master number} $spare_gates {
        set function [string range $master [string length sg13g2_] end]
        for {set index 0} {$index < $number} {incr index} {
            set inst [add_spare $master ${prefix}_${function}_$index $x $y $box]
            lappend gates $inst
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
        }
    }
    if {$name eq "ring_node"} {
        set flops [list $spare_ring_flops $ring_clock ring]
    } else {
        set flops [list $spare_core_flops $core_clock core]
    }
    lassign $flops number clock domain
    for {set index 0} {$index < $number} {incr index} {
        set inst [add_spare $spare_flop ${prefix}_${domain}_flop_$index $x $y $box]
        lappend cells $inst
        [$inst findITerm CLK] connect $clock
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    lappend cells {*}[tie_inputs $prefix $low_pins low $x $y $box]
    lappend cells {*}[tie_inputs $prefix $high_pins high $x $y $box]
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    foreach inst $cells {
        incr spare_count
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [$inst getLocation] cell_x cell_y
        set sum_x [expr {$sum_x + [um $cell_x]}]
        set sum_y [expr {$sum_y + [um $cell_y]}]
    }
    set middle_x [expr {$sum_x / [llength $cells]}]
    set middle_y [expr {$sum_y / [llength $cells]}]
    set spread 0.0
    foreach inst $cells {
        lassign [$inst getLocation] cell_x cell_y
        set spread [expr {max($spread, abs([um $cell_x] - $middle_x) + abs([um $cell_y] - $middle_y))}]
    }
    lappend placed [list $name $middle_x $middle_y [llength $cells] $spread]
}
global_connect
check_placement -verbose

# Reach
# Every register's origin against the nearest cluster's middle
set farthest {0 {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set nearest {}
    foreach cluster $placed {
        set distance [expr {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > [lindex $farthest 0]} {
        set farthest [list $nearest [$inst getName]]
    }
}

# Report
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy])}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set lines {}
lappend lines [format "clusters             %d, %d in blocked regions left out %s" [llength $placed] [llength $skipped] $skipped]
lappend lines [format "spare cells          %d, tie cells included" $spare_count]
lappend lines [format "spare area           %.0f um2" [expr {$spare_area / double($dbu * $dbu)}]]
lappend lines [format "utilization          %.2f %% without spares, %.2f %% with" \
    [expr {100 * ($cell_area - $spare_area) / $core_area}] [expr {100 * $cell_area / $core_area}]]
lappend lines [format "farthest register    %.1f um from a cluster (%s), reach %.1f um" \
    [lindex $farthest 0] [lindex $farthest 1] $spare_reach]
lappend lines [format "widest cluster       %.1f um from its middle to its farthest cell" \
    [tcl::mathfunc::max {*}[lmap cluster $placed { lindex $cluster 4 }]]]
foreach cluster $placed {
    lassign $cluster name x y cells spread
    lappend lines [format "cluster %-14s %3d cells at %7.1f %7.1f um, farthest cell %5.1f um" $name $cells $x $y $spread]
}
set file [open $reports/spares.txt w]
puts $file [join $lines "\n"]
close $file
puts [join [lrange $lines 0 5] "\n"]
if {[lindex $farthest 0] > $spare_reach} {
    error "spares: [lindex $farthest 1] is [format %.1f [lindex $farthest 0]] um from the nearest cluster"
}

source flow/checks.tcl
check_supplies 0
check_endpoints

write_db $results/spares.odb
write_def $results/spares.def
