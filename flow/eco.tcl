source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/5_route.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc read_extracted {name} {
    global out_dir platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $out_dir/$name.spef
    }
}

proc violations {kind} {
    set count 0
    foreach line [split [report_check_types -violators -$kind] "\n"] {
        if {[regexp {\(VIOLATED\)$} [string trim $line]]} {
            incr count
        }
    }
    return $count
}

proc eco_figures {stage} {
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, tns %.1f ps, slew %d, capacitance %d, fanout %d" $stage \
        [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] \
        [violations max_slew] [violations max_capacitance] [violations max_fanout]]
}

# figures on the routed wires before any change
read_extracted 6_eco_before
eco_figures before

# what the database holds, to find what a repair touches
proc cell_record {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc net_record {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return $nets
}

# legalize only what was added or resized, then reroute every net whose pins changed, or
# whose cells changed or moved
proc legalize_and_reroute {cells_before nets_before prefix} {
    set block_db [ord::get_db_block]
    set moved {}
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend moved $inst
            }
        }
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }

    set added 0
    set resized 0
    set shifted 0
    set touched_cells {}
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr added
            lappend touched_cells $inst
            continue
        }
        lassign [dict get $cells_before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            lappend touched_cells $inst
        } elseif {$location ne [$inst getLocation]} {
            incr shifted
            lappend touched_cells $inst
        }
    }
    set removed 0
    dict for {name record} $cells_before {
        if {[$block_db findInst $name] eq "NULL"} {
            incr removed
        }
    }

    set touched_nets [dict create]
    foreach net [$block_db getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set touched_nets $name $net
        }
    }
    foreach inst $touched_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $added cells added, $removed removed, $resized resized, $shifted moved; [dict size $touched_nets] nets rerouted"

    global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
    detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)
}

# fill and decaps of each threshold, as after the first routing, then the final views
proc write_final {} {
    global out_dir
    set fillers {}
    foreach vt {R L SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
    write_db $out_dir/6_final.odb
    write_def $out_dir/6_final.def
    write_verilog $out_dir/6_final.v
    read_extracted 6_final
}

# repair on the extracted wires
remove_fillers
set cells_before [cell_record]
set nets_before [net_record]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
legalize_and_reroute $cells_before $nets_before $out_dir/6_eco
write_final
eco_figures after

# The repair above works on estimated wires for what it adds, and detailed routing can take
# a few ps back from paths that it left near zero. Where that leaves a miss, one more round
# on the extracted wires sizes cells alone, so that placement hardly moves.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    remove_fillers
    set cells_before [cell_record]
    set nets_before [net_record]
    global_route -start_incremental
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffering -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin
    legalize_and_reroute $cells_before $nets_before $out_dir/6_eco_last
    write_final
    eco_figures "after the last round"
}

report_worst_slack -max > $out_dir/6_final_wns.rpt
report_worst_slack -min >> $out_dir/6_final_wns.rpt
report_tns >> $out_dir/6_final_wns.rpt
report_checks -path_delay max -fields {slew cap fanout} > $out_dir/6_final_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} >> $out_dir/6_final_worst.rpt
