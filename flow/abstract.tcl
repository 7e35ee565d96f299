# LEF abstract of the routed block

source flow/settings/common.tcl
source_revision_settings abstract
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)

read_db $results/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

set shapes $views/$top.lef.shapes
write_abstract_lef $shapes
set file [open $shapes]
set lines [split [read $file] "\n"]
close $file
file delete $shapes

# Obstructions
# The writer lists every shape, some 18,000 rectangles. We block the core
# whole on the routing layers instead and keep only the shapes that reach into
# the margin, where the pins' wires run, cut back so that no pin lies under
# one. The writer also merges the TopMetal1 straps into one block over the
# core. That layer carries nothing but the straps, which are the supply pins,
# so it gets no obstruction inside the core.
proc subtract {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
    if {$hole_x0 >= $x1 || $x0 >= $hole_x1 || $hole_y0 >= $y1 || $y0 >= $hole_y1} {
        return [list $box]
    }
    set pieces {}
    if {$hole_x0 > $x0} { lappend pieces [list $x0 $y0 $hole_x0 $y1] }
    if {$hole_x1 < $x1} { lappend pieces [list $hole_x1 $y0 $x1 $y1] }
    set middle_x0 [expr {max($x0, $hole_x0)}]
    set middle_x1 [expr {min($x1, $hole_x1)}]
    if {$hole_y0 > $y0} { lappend pieces [list $middle_x0 $y0 $middle_x1 $hole_y0] }
    if {$hole_y1 < $y1} { lappend pieces [list $middle_x0 $hole_y1 $middle_x1 $y1] }
    return $pieces
}

# Each pin is cut out with its layer's spacing round it. Metal that close can
# only be the pin's own wire, and the top's wire onto the pin must not touch
# an obstruction.
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [expr {[$layer getSpacing] / double($dbu)}]
            lassign [microns $box] x0 y0 x1 y1
            dict lappend pin_boxes [$layer getName] [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        }
    }
}

set core_box [microns [$block getCoreArea]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set blocked_layers [lmap index {1 2 3 4 5} { string cat Metal $index }]
set obstructions [dict create]
foreach layer $blocked_layers {
    dict set obstructions $layer [list $core_box]
}
set head {}
set tail {}
set part head
foreach line $lines {
    if {$part eq "head" && [string trim $line] eq "OBS"} {
        set part obs
    } elseif {$part eq "obs" && [string trim $line] eq "END"} {
        set part tail
    } elseif {$part eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
    } elseif {$part eq "obs" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
        set outside [expr {$x1 <= $core_x0 || $y1 <= $core_y0 || $x0 >= $core_x1 || $y0 >= $core_y1}]
        if {($layer in $blocked_layers && !$inside) || $outside} {
            set pieces [list [list $x0 $y0 $x1 $y1]]
            foreach hole [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}] {
                set pieces [concat {*}[lmap piece $pieces { subtract $piece $hole }]]
            }
            foreach piece $pieces {
                dict lappend obstructions $layer $piece
            }
        }
    } elseif {$part eq "obs"} {
        error "abstract: unexpected line in the obstructions: $line"
    } else {
        lappend $part $line
    }
}
if {$part ne "tail"} {
    error "abstract: the writer's LEF has no obstructions"
}

set file [open $views/$top.lef w]
puts $file [join $head "\n"]
puts $file "  OBS"
dict for {layer boxes} $obstructions {
    puts $file "    LAYER $layer ;"
    foreach box $boxes {
        puts $file "      RECT  [join [lmap value $box { format %.3f $value }]] ;"
    }
}
puts $file "  END"
puts -nonewline $file [join $tail "\n"]
close $file
puts "abstract: [llength [concat {*}[dict values $obstructions]]] obstructions on [dict size $obstructions] layers"
