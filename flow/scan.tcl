# swap each plain flop for its scan twin, scan input and enable tied off until stitching
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
        set connections {}
        foreach pin {CLK D QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $inst_name]
        foreach {pin net} $connections {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        $scan_inst setLocation {*}$location
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# clock gates that synthesis put in for enabled registers come with their scan enable
# tied low: in shift their registers must take the clock, so the enable joins scan_en.
# The RTL's own gates are on scan_en already; any other driver is an error
proc scan_enable_clock_gates {enable_net} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICGx* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net eq $enable_net} continue
        set drivers {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[[$iterm getInst] getMaster] getName]
                }
            }
        }
        if {[llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]} {
            error "clock gate [$inst getName]: scan enable neither on scan_en nor tied low ($drivers)"
        }
        $pin disconnect
        $pin connect $enable_net
        incr joined
    }
    puts "scan: $joined clock gates of synthesis joined to scan_en"
}

# stitch by location: the flops are ordered along a serpentine through narrow vertical
# strips, and the order is cut into chains of equal length, so neighbours in a chain are
# neighbours on the die
proc scan_stitch {chain_count scan_in_pattern scan_out_pattern enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    scan_enable_clock_gates $enable_net
    set die [$block getDieArea]
    set strip_count [expr {4 * $chain_count}]
    set strip_width [expr {double([$die xMax] - [$die xMin]) / $strip_count}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        [$inst findITerm SE] connect $enable_net
        lassign [$inst getLocation] x y
        set strip [expr {min($strip_count - 1, int(($x - [$die xMin]) / $strip_width))}]
        set key [expr {$strip % 2 ? -$y : $y}]
        lappend flops [list $inst $strip $key]
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set scan_in [$block findBTerm [format $scan_in_pattern $chain]]
        set scan_out [$block findBTerm [format $scan_out_pattern $chain]]
        set previous [$scan_in getNet]
        foreach flop [lrange $flops $first $last] {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # the RTL ties the scan outputs low: the chain's end replaces the tie
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out connect $previous
        puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
    }
}

# cluster chains: chain c (0 to 15) runs through four chains of partition c/2, which the
# netlist wires, and then through half of the top's core flops nearest to that partition;
# the last chain holds the register port's flops alone
proc scan_end_off_synchronizer {members} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *meta* [[lindex $members $index 0] getName]]} break
    }
    if {$index >= 0} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
    return $members
}

proc scan_stitch_cluster {partition_chain_lengths} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm scan_en] getNet]
    set register_clock_net [[$block findBTerm reg_clk] getNet]
    set die [$block getDieArea]
    set strip_count 64
    set strip_width [expr {double([$die xMax] - [$die xMin]) / $strip_count}]
    set core_flops {}
    set register_flops {}
    set partition_of {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "cabac_partition"} {
            regexp {\[([0-7])\\?\]} [$inst getName] -> index
            dict set partition_of $index $inst
            continue
        }
        if {![string match SDFH* $master]} continue
        [$inst findITerm SE] connect $enable_net
        lassign [$inst getLocation] x y
        set strip [expr {min($strip_count - 1, int(($x - [$die xMin]) / $strip_width))}]
        set key [expr {$strip % 2 ? -$y : $y}]
        set entry [list $inst $strip $key]
        if {[[$inst findITerm CLK] getNet] eq $register_clock_net} {
            lappend register_flops $entry
        } else {
            lappend core_flops $entry
        }
    }
    set core_flops [lsort -integer -index 1 [lsort -integer -index 2 $core_flops]]
    set centres {}
    foreach index {0 1 2 3 4 5 6 7} {
        set box [[dict get $partition_of $index] getBBox]
        dict set centres $index [list [$box xCenter] [$box yCenter]]
    }
    set groups {}
    foreach index {0 1 2 3 4 5 6 7} {
        dict set groups $index {}
    }
    # each partition takes its nearest flops up to an equal share, so the chains stay
    # within a few flops of one another
    set capacity [expr {([llength $core_flops] + 7) / 8}]
    set ranked {}
    foreach entry $core_flops {
        lassign [[lindex $entry 0] getLocation] x y
        set distances {}
        dict for {index centre} $centres {
            lappend distances [list $index [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
        }
        set distances [lsort -integer -index 1 $distances]
        lappend ranked [list $entry $distances [lindex $distances 0 1]]
    }
    foreach item [lsort -integer -index 2 $ranked] {
        lassign $item entry distances
        foreach choice $distances {
            set index [lindex $choice 0]
            if {[llength [dict get $groups $index]] < $capacity} {
                dict lappend groups $index $entry
                break
            }
        }
    }
    dict for {index members} $groups {
        dict set groups $index [lsort -integer -index 1 [lsort -integer -index 2 $members]]
    }
    set shares {}
    dict for {index members} $groups {
        set half [expr {[llength $members] / 2}]
        foreach share [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
            # end each share at its end nearer to the scan pins on the west edge
            if {[llength $share] > 1 && [lindex [[lindex $share 0 0] getLocation] 0] < [lindex [[lindex $share end 0] getLocation] 0]} {
                set share [lreverse $share]
            }
            lappend shares [scan_end_off_synchronizer $share]
        }
    }
    set register_flops [lsort -integer -index 1 [lsort -integer -index 2 $register_flops]]

    set register_flops [scan_end_off_synchronizer $register_flops]

    # the partitions' chains are wired in the netlist; the top's own flops follow them
    for {set chain 0} {$chain < 17} {incr chain} {
        set length 0
        if {$chain < 16} {
            set members [lindex $shares $chain]
            set partition [dict get $partition_of [expr {$chain / 2}]]
            for {set segment 0} {$segment < 4} {incr segment} {
                incr length [lindex $partition_chain_lengths [expr {4 * ($chain % 2) + $segment}]]
            }
            set last [expr {4 * ($chain % 2) + 3}]
            set partition_output [$partition findITerm "scan_out\[$last\]"]
            set previous [$partition_output getNet]
            if {$previous eq "NULL"} {
                error "scan: [$partition getName] scan_out\[$last\] is not connected"
            }
            # the partition drives the port's own net in the netlist: give it a net of its
            # own, or the written netlist keeps a second driver under the port's name
            if {[llength $members] > 0 && [llength [$previous getBTerms]] > 0} {
                $partition_output disconnect
                set previous [odb::dbNet_create $block "scan_net_[$partition getName]_$last"]
                $partition_output connect $previous
            }
        } else {
            set members $register_flops
            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        }
        foreach member $members {
            set inst [lindex $member 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }
        incr length [llength $members]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out connect $previous
        puts "scan: chain $chain holds $length flops"
    }

}
