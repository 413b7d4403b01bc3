# floorplan and scan targets of a placed level, in OpenROAD with BLOCK, DEF and the LEF views
# in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach view [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    read_lef $view
}
read_def $::env(DEF)

set block [ord::get_db_block]
set passed 0
set failed 0
proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass: $name ($detail)"
    } else {
        incr failed
        puts "FAIL: $name ($detail)"
    }
}
proc um {value} {
    expr {$value / 1000.0}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# utilization as the floorplan sized it: cells, taps and macros over the core
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# super-low-Vt share of the logic cells, fill, decap and taps left out
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
judge slvt_share [expr {$logic_cells > 0 && $slvt_share <= 0.35}] \
    [format "%d of %d logic cells, %.1f%%" $slvt_cells $logic_cells [expr {100 * $slvt_share}]]

if {$::env(BLOCK) eq "cabac_partition"} {
    set target_utilization 0.53
    if {[info exists ::env(FLOORPLAN_UTILIZATION)]} {
        judge utilization [expr {abs($::env(FLOORPLAN_UTILIZATION) - $target_utilization) <= 0.01}] \
            [format "%.3f at the floorplan, target %.2f" $::env(FLOORPLAN_UTILIZATION) $target_utilization]
    }
    set placed_utilization [expr {$instance_area / $core_area}]
    judge placed_utilization [expr {$placed_utilization <= 0.70}] [format "%.3f after placement" $placed_utilization]
    judge near_square [expr {max($die_width, $die_height) / min($die_width, $die_height) <= 1.05}] \
        [format "%.2f x %.2f um" $die_width $die_height]

    # every signal pin on the spine side
    set off_side {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[$box yMin] != [$die yMin]} {
            lappend off_side [$bterm getName]
        }
    }
    judge pin_side [expr {[llength $off_side] == 0}] "[llength $off_side] signal pins off the south edge [lrange $off_side 0 4]"

    # macros flush with their edges, pins towards the logic
    set expected {
        fakeregfile_128x64 west MY
        fakeram7_256x32 east R0
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set orient [$inst getOrient]
        switch $master {
            fakeregfile_128x64 {
                set ok [expr {abs([$box xMin] - [$core xMin]) < 100 && $orient eq "MY"}]
            }
            fakeram7_256x32 {
                set ok [expr {abs([$box xMax] - [$core xMax]) < 100 && $orient eq "R0"}]
            }
            fakeram7_64x28 {
                set west [expr {abs([$box xMin] - [$core xMin]) < 100}]
                set east [expr {abs([$box xMax] - [$core xMax]) < 100}]
                set south [expr {abs([$box yMin] - [$core yMin]) < 100}]
                set ok [expr {$south && (($west && $orient eq "MY") || ($east && $orient eq "R0"))}]
            }
            default {
                set ok 0
            }
        }
        judge macro_[$inst getName] $ok "$master $orient at [um [$box xMin]] [um [$box yMin]]"
    }
    set chain_count 8
    set top_layer M6
} else {
    set chain_count 17
    set top_layer M7

    # partitions: north row R0, south row R180, channels of 12 um at most
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cabac_partition"} continue
        set box [$inst getBBox]
        if {[$box yMin] > [$die yCenter]} {
            lappend north [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
        } else {
            lappend south [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
        }
    }
    judge partition_rows [expr {[llength $north] == 4 && [llength $south] == 4}] "[llength $north] north, [llength $south] south"
    foreach {row orient} [list $north R0 $south R180] {
        set row [lsort -integer -index 0 $row]
        foreach entry $row {
            judge orient_[lindex $entry 3] [expr {[lindex $entry 2] eq $orient}] "[lindex $entry 2]"
        }
        set widest 0
        for {set index 1} {$index < [llength $row]} {incr index} {
            set gap [um [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]]
            if {!($orient eq "R180" && $index == 2)} {
                set widest [expr {max($widest, $gap)}]
            }
        }
        judge channels_$orient [expr {$widest <= 12.0}] [format "widest %.2f um" $widest]
    }

    # the PLL keep-out: 60 x 40 um on the south edge's centre, clear of cells and of wires on every layer
    set keep_out {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box yMin] == [$die yMin] && abs([um [$box getDX]] - 60) < 0.01 && abs([um [$box getDY]] - 40) < 0.01} {
            lappend keep_out [[$box getTechLayer] getName]
            set pll [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    judge keep_out_layers [expr {[llength [lsort -unique $keep_out]] == 9}] "[lsort -unique $keep_out]"
    if {[info exists pll]} {
        lassign $pll pll_left pll_bottom pll_right pll_top
        set pll_centre [expr {($pll_left + $pll_right) / 2}]
        judge keep_out_centred [expr {abs($pll_centre - [$die xCenter]) <= 54}] "centre [um $pll_centre] of [um [$die xCenter]]"
        set inside 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > $pll_left && [$box xMin] < $pll_right && [$box yMin] < $pll_top} {
                incr inside
            }
        }
        judge keep_out_empty [expr {$inside == 0}] "$inside instances inside"
    }

    # pins by side
    set wrong {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [$bterm getBBox]
        if {[regexp {^(syn_|rate_)} $name]} {
            set ok [expr {[$box yMax] == [$die yMax]}]
        } elseif {[regexp {^bs_} $name]} {
            set ok [expr {[$box xMax] == [$die xMax]}]
        } elseif {[regexp {^(reg_|scan_|rst_n)} $name]} {
            set ok [expr {[$box xMin] == [$die xMin]}]
        } elseif {$name eq "clk"} {
            set ok [expr {[$box yMin] == [$die yMin]}]
        } else {
            set ok 1
        }
        if {!$ok} {
            lappend wrong $name
        }
    }
    judge pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong side [lrange $wrong 0 4]"
}

# scan chains: as many as the scan port pairs, each traced from its input to its output,
# through buffers and through the partitions' own chains
set lengths {}
set partition_chain 0
if {[info exists ::env(PARTITION_CHAIN_LENGTHS)]} {
    set partition_chain [expr {[tcl::mathop::+ {*}$::env(PARTITION_CHAIN_LENGTHS)] / [llength $::env(PARTITION_CHAIN_LENGTHS)]}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set segments 0
    set ended 0
    set seen {}
    while {$length < 100000} {
        set next ""
        set next_net ""
        set frontier [list $net]
        for {set depth 0} {$depth < 24 && $next eq "" && $next_net eq "" && [llength $frontier]} {incr depth} {
            set buffered {}
            foreach candidate $frontier {
                foreach iterm [$candidate getITerms] {
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "SI" && ![dict exists $seen [$inst getName]]} {
                        set next $inst
                        break
                    }
                    if {[[$inst getMaster] getName] eq "cabac_partition" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> inner]} {
                        set next_net [[$inst findITerm "scan_out\[$inner\]"] getNet]
                        break
                    }
                    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        lappend buffered [[$inst findITerm Y] getNet]
                    }
                }
                if {$next ne "" || $next_net ne ""} break
                foreach bterm [$candidate getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$chain\]"} {
                        set ended 1
                    }
                }
            }
            set frontier $buffered
        }
        if {$next_net ne ""} {
            incr segments
            set net $next_net
            if {$net eq "NULL"} break
            continue
        }
        if {$next eq ""} break
        dict set seen [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set expected_segments [expr {$::env(BLOCK) eq "cabac_cluster" && $chain < 16 ? 4 : 0}]
    judge chain_$chain [expr {$ended && $length + $segments > 0 && $segments == $expected_segments}] \
        "$length flops and $segments partition chains"
    if {$chain < 16} {
        lappend lengths [expr {$length + $segments * $partition_chain}]
    }
}
if {$::env(BLOCK) eq "cabac_partition" || $partition_chain > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    judge chain_balance [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "$shortest to $longest flops"
}

# routing layers: no wire of a signal net above the level's top layer
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # the wire's path, step by step; END_DECODE ends it
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
            incr above
        }
    }
}
judge routing_layers [expr {$above == 0}] "$above signal shapes above $top_layer"
set pins_above 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                incr pins_above
            }
        }
    }
}
judge pin_layers [expr {$pins_above == 0}] "$pins_above pin shapes above $top_layer"

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
