# Via resistance of the technology LEF, for the estimates and extraction
# The platform's RC script sets Via1 to Via4 at 2 ohms for its estimates, and
# the database keeps that value, while the LEF and sign-off's extraction take
# 20. Extracted with 2, the routed clock tree read 70 ps early on average and
# its skew 44 ps low.

proc restore_cut_resistance {} {
    set file [open $::tech_lef]
    set text [read $file]
    close $file
    set layer ""
    set type ""
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\w+)} $line -> found]} {
            set type $found
        } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr count
        }
    }
    if {$count == 0} {
        error "cut resistance: $::tech_lef gives no resistance for a cut layer"
    }
    return $count
}
