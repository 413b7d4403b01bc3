source [file join $::env(FLOW_DIR) setup.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set block_db [ord::get_db_block]
set db [ord::get_db]

proc read_extracted {name} {
    global out_dir platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $out_dir/$name.spef
    }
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

# the start database, fill aside
read_extracted 6_start
puts [format "row_tags: start setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
remove_fillers
set start_cells [dict create]
foreach inst [$block_db getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block_db getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}
global_route -start_incremental

# cells of the change, named eco_* apart from the registers, which take the names that
# synthesis gives the patched RTL
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "row_tags: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "row_tags: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc add_cell {master name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_gate {master name location inputs} {
    set inst [add_cell $master $name $location]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create [ord::get_db_block] ${name}_y]
    [$inst findITerm Y] connect $output
    return $output
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] left bottom
        incr x $left
        incr y $bottom
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# clock leaves of clk, with their drivers' places and sink counts
set leaves {}
foreach net [$block_db getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} continue
    set driver [$net getFirstOutput]
    lappend leaves [list $net [[$driver getInst] getLocation] [expr {[llength [$net getITerms]] - 1}]]
}
set leaf_limit 24

proc join_clock {flop} {
    global leaves leaf_limit
    lassign [$flop getLocation] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] net place sinks
        if {$sinks >= $leaf_limit} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "row_tags: no clock leaf below $leaf_limit sinks"
    }
    lassign [lindex $leaves $best] net place sinks
    [$flop findITerm CLK] connect $net
    lset leaves $best 2 [expr {$sinks + 1}]
    return [$net getName]
}

# one tag register beside each relay, loaded from the relay's output register
set tag_flops {}
set leaf_use [dict create]
for {set p 0} {$p < 8} {incr p} {
    set relay_valid [find_inst "g_partition\\\[$p\\\].u_relay.out_valid\$_DFF_P_"]
    set relay_rows {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend relay_rows [find_inst "g_partition\\\[$p\\\].u_relay.out_row\\\[$bit\\\]\$_DFF_P_"]
    }
    set place [centre $relay_rows]
    set valid_n [pin_net $relay_valid QN]
    set reset [pin_net [find_inst "u_reset_tree.reset_out_n\\\[$p\\\]\$_DFF_P_"] QN]
    set enable_net [pin_net $relay_valid SE]
    set valid [add_gate INVx1 eco_row_tag_${p}_valid $place [list A $valid_n]]

    set names {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend names "g_partition\\\[$p\\\].u_row_tag.tag\\\[$bit\\\]\$_DFFE_PP_"
    }
    lappend names "g_partition\\\[$p\\\].u_row_tag.seen\$_DFFE_PP_"
    set flops {}
    foreach name $names {
        set flop [add_cell SDFHx1 $name $place]
        [$flop findITerm SE] connect $enable_net
        set state_n [odb::dbNet_create $block_db "eco_row_tag_${p}_q[llength $flops]_n"]
        [$flop findITerm QN] connect $state_n
        lappend flops $flop
    }

    # tag: cleared by the relay's reset, loaded when the relay holds a word
    for {set bit 0} {$bit < 12} {incr bit} {
        set flop [lindex $flops $bit]
        set row_n [pin_net [lindex $relay_rows $bit] QN]
        set next [add_gate AOI221x1 eco_row_tag_${p}_next$bit $place \
            [list A1 $valid A2 $row_n B1 $valid_n B2 [pin_net $flop QN] C $reset]]
        [$flop findITerm D] connect $next
    }
    set flop [lindex $flops 12]
    set next [add_gate AOI21x1 eco_row_tag_${p}_seen_next $place [list A1 $valid_n A2 [pin_net $flop QN] B $reset]]
    [$flop findITerm D] connect $next

    foreach flop $flops {
        dict incr leaf_use [join_clock $flop]
    }
    lappend tag_flops $flops
}
puts "row_tags: 104 registers on [dict size $leaf_use] clock leaves, at most $leaf_limit sinks a leaf"

# address decode beside the port's address register: access to 0x08 to 0x0b, while the
# core performs the access (request seen, not yet acknowledged)
set address {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address [find_inst "u_reg_port.access_addr\\\[$bit\\\]\$_DFFE_PP_"]
}
set place [centre $address]
set address_n {}
foreach flop $address {
    lappend address_n [pin_net $flop QN]
}
set request_n [pin_net [find_inst "u_reg_port.u_request_sync.q\$_SDFF_PP0_"] QN]
set acknowledge_n [pin_net [find_inst "u_reg_port.acknowledge_q\$_DFFE_PP_"] QN]
set bit3_request [add_gate NOR2x1 eco_row_tag_request $place [list A [lindex $address_n 3] B $request_n]]
set base [add_gate AND5x1 eco_row_tag_base $place [list A [lindex $address_n 5] B [lindex $address_n 4] \
    C [lindex $address_n 2] D $acknowledge_n E $bit3_request]]
set bit1 [add_gate INVx1 eco_row_tag_address1 $place [list A [lindex $address_n 1]]]
set bit0 [add_gate INVx1 eco_row_tag_address0 $place [list A [lindex $address_n 0]]]
set select_n {}
for {set word 0} {$word < 4} {incr word} {
    set high [expr {$word & 2 ? $bit1 : [lindex $address_n 1]}]
    set low [expr {$word & 1 ? $bit0 : [lindex $address_n 0]}]
    lappend select_n [add_gate NAND3x1 eco_row_tag_select$word $place [list A $base B $high C $low]]
}

# read data: each used bit ORs the selected word's field into the old read value ahead
# of the read data register; the old value is 0 at these addresses
set read_bits 0
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 15 16 17 18 19 20 21 22 23 24 25 26 27 31} {
    set half [expr {$bit >= 16}]
    set field [expr {$bit % 16}]
    set index [expr {$field == 15 ? 12 : $field}]
    set values {}
    for {set word 0} {$word < 4} {incr word} {
        lappend values [pin_net [lindex $tag_flops [expr {2 * $word + $half}] $index] QN]
    }
    set register [find_inst "u_reg_port.read_data_q\\\[$bit\\\]\$_DFFE_PP_"]
    set place [$register getLocation]
    set old [pin_net $register D]
    set low [add_gate OAI22x1 eco_row_tag_read${bit}_low $place \
        [list A1 [lindex $select_n 0] A2 [lindex $values 0] B1 [lindex $select_n 1] B2 [lindex $values 1]]]
    set high [add_gate OAI22x1 eco_row_tag_read${bit}_high $place \
        [list A1 [lindex $select_n 2] A2 [lindex $values 2] B1 [lindex $select_n 3] B2 [lindex $values 3]]]
    [$register findITerm D] disconnect
    set merged [add_gate OR3x1 eco_row_tag_read$bit $place [list A $old B $low C $high]]
    [$register findITerm D] connect $merged
    incr read_bits
}
puts "row_tags: $read_bits read data bits widened"

# scan: partition p's tag registers join the ends of chains 2p (seven) and 2p+1 (six),
# ahead of each chain's output buffer, which keeps all sixteen core chains one length
set chain_lengths $::env(CHAIN_LENGTHS)
for {set p 0} {$p < 8} {incr p} {
    set flops [lindex $tag_flops $p]
    foreach chain [list [expr {2 * $p}] [expr {2 * $p + 1}]] members [list [lrange $flops 0 6] [lrange $flops 7 12]] {
        set port [$block_db findBTerm "scan_out\[$chain\]"]
        set driver [[[$port getNet] getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "row_tags: scan_out\[$chain\] has no output buffer"
        }
        set previous [pin_net $driver A]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [pin_net $flop QN]
        }
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
        lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + [llength $members]}]
    }
}
for {set chain 0} {$chain < [llength $chain_lengths]} {incr chain} {
    puts "scan: chain $chain holds [lindex $chain_lengths $chain] flops"
}

# legalize the new cells into free sites; no start cell moves
proc legalize {} {
    global start_cells
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize

# repair buffers and sizes only the new logic: the start cells keep their sizes, and the
# start nets that the change leaves alone keep their pins
set held {}
foreach inst [$block_db getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block_db getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
puts [format "row_tags: placed setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_design -slew_margin 10
legalize
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 5
legalize
foreach object $held {
    $object setDoNotTouch 0
}

# what changed against the start
set added 0
set moved 0
set resized 0
set touched_cells {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        lappend touched_cells $inst
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set touched_nets [dict create]
foreach net [$block_db getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set touched_nets $name $net
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "row_tags: $added cells added, $moved start cells moved, $resized resized; [dict size $touched_nets] nets rerouted"
if {$moved > 0 || $resized > 0} {
    error "row_tags: start cells changed"
}

global_route -end_incremental -congestion_report_file $out_dir/6_eco_congestion.rpt
detailed_route -output_drc $out_dir/6_eco_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)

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

# timing on the extracted wires, and the paths through the new logic
read_extracted 6_final
puts [format "row_tags: final setup %.1f ps, hold %.1f ps, tns %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
set new_registers [get_cells *u_row_tag*]
if {[llength $new_registers] != 104} {
    error "row_tags: [llength $new_registers] tag registers found by name"
}
report_checks -path_delay max -through [get_pins eco_row_tag_read*/Y] -fields {slew cap fanout} \
    > $out_dir/6_eco_paths.rpt
report_checks -path_delay min -to [get_pins -of_objects $new_registers -filter "direction == input"] \
    -fields {slew cap fanout} >> $out_dir/6_eco_paths.rpt
report_checks -path_delay max -to [get_pins -of_objects $new_registers -filter "direction == input"] \
    -fields {slew cap fanout} >> $out_dir/6_eco_paths.rpt
report_worst_slack -max > $out_dir/6_final_wns.rpt
report_worst_slack -min >> $out_dir/6_final_wns.rpt
report_tns >> $out_dir/6_final_wns.rpt
