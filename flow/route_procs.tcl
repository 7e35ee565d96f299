# Shared by the route and ECO stages

proc count_masters {master} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr count
        }
    }
    return $count
}

proc worst_slacks {} {
    set setup {}
    set hold {}
    foreach mode $::modes {
        foreach corner $::corners {
            lappend setup [worst_slack -max -scene ${mode}_$corner]
            lappend hold [worst_slack -min -scene ${mode}_$corner]
        }
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# Parasitics for the timer, one extraction scaled for each corner
source flow/cut_resistance.tcl

proc read_parasitics {name} {
    restore_cut_resistance
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::results/$name.spef
    set file [open $::results/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set scale [dict get $::extraction_spread $corner]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "parasitics: the SPEF gives no capacitance unit of 1 PF"
        }
        set file [open $::results/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        foreach mode $::modes {
            read_spef -corner ${mode}_$corner $::results/${name}_$corner.spef
        }
    }
}

# One repair round on the spread parasitics where a margin is missed, then
# legalization and a route of only the nets that it changed
proc repair_round {stage drc_report} {
    lassign [worst_slacks] setup hold
    if {$setup >= $::setup_margin && $hold >= $::hold_margin} {
        return
    }
    puts [format "%s: setup %.3f ns and hold %.3f ns, repairing" $stage $setup $hold]
    remove_fillers
    global_route -start_incremental
    if {$setup < $::setup_margin} {
        repair_timing -setup -setup_margin $::setup_margin
    }
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $drc_report -verbose 1
    filler_placement $::fill_cells
    global_connect
}
