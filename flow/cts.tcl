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
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size 16 -sink_clustering_max_diameter 12 -max_sink_slew 45

# each memory gets a buffer of its own beside the nearest leaf buffer, fed from that
# buffer's input, so that its 25 fF clock pins arrive with the leaf's flops without
# loading the leaf
set macro_inputs {}
foreach iterm $macro_pins {
    dict lappend macro_inputs [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]

# a leaf serves a memory only if its input comes from clk through buffers alone: leaves
# behind a clock gate carry a gated clock, which no memory may take
proc ungated_clock_net {net clock_net} {
    while {$net ne $clock_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set count 0
dict for {macro_name iterms} $macro_inputs {
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    set best ""
    set best_distance -1
    foreach inst [$block_db getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        if {![ungated_clock_net [[$inst findITerm A] getNet] $clock_net]} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the ungated clock tree for $macro_name"
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block_db $buffer_master clkbuf_macro_$count]
    set net [odb::dbNet_create $block_db clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts "cts: $macro_name on clknet_macro_$count beside [$best getName]"
    incr count
}
detailed_placement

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
