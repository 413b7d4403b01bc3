source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/3_place.odb
load_timing
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# memories join the tree as leaves of the register tree, so that their clock pins
# arrive with the flops around them rather than on a tree of their own; hardened
# partitions stay sinks of the tree, balanced by their own insertion delay
set block_db [ord::get_db_block]
set clock_net [[$block_db findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block_db getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size 20 -max_sink_slew 60

foreach iterm $macro_pins {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance -1
    foreach net [$block_db getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts "cts: [[$iterm getInst] getName] on [$best getName]"
}

# port budgets follow the tree: read the constraints again with it built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.005
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_worst_slack -max > $out_dir/4_cts_wns.rpt
report_worst_slack -min >> $out_dir/4_cts_wns.rpt
report_tns >> $out_dir/4_cts_wns.rpt
report_clock_skew > $out_dir/4_cts_skew.rpt
report_checks -path_delay max -fields {slew cap fanout} > $out_dir/4_cts_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} >> $out_dir/4_cts_worst.rpt
write_db $out_dir/4_cts.odb
