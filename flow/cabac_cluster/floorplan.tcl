set row_height 0.27
set site_width 0.054
set margin [expr {16 * $row_height}]
set channel [expr {40 * $row_height}]
set spine [expr {112 * $row_height}]
set north_strip [expr {30 * $row_height}]
set pll_width 60.0
set pll_height 40.0
set pll_gap [expr {$pll_width + 4.8}]

# partition outline from its abstract
set block_db [ord::get_db_block]
set partitions {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq "cabac_partition"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    error "expected eight partitions, found [llength $partitions]"
}
# partition index from the instance name, g_partition[p].u_partition
set partition_of {}
foreach inst $partitions {
    if {![regexp {\[([0-7])\\?\]} [$inst getName] -> index]} {
        error "no partition index in [$inst getName]"
    }
    dict set partition_of $index $inst
}
set master [[lindex $partitions 0] getMaster]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]

# two rows on the spine; the south row is wider by the PLL gap
set south_width [expr {4 * $width + 2 * $channel + $pll_gap}]
set north_width [expr {4 * $width + 3 * $channel}]
set die_width [expr {ceil(($south_width + 2 * $margin) / $site_width / 10) * 10 * $site_width}]
set die_height [expr {ceil((2 * $height + $spine + $north_strip + 2 * $margin) / $row_height / 2) * 2 * $row_height}]
puts [format "outline: partitions %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
set south_left [snap [expr {($die_width - $south_width) / 2}] $site_width]
set south_bottom $margin
set north_left [snap [expr {($die_width - $north_width) / 2}] $site_width]
set north_bottom [snap [expr {$margin + $height + $spine}] $row_height]

# north row P0 to P3 west to east, south row P7 P6 | PLL | P5 P4 in R180
foreach index {0 1 2 3} {
    set x [expr {$north_left + $index * ($width + $channel)}]
    place_macro -macro_name [[dict get $partition_of $index] getName] -orientation R0 -location [list $x $north_bottom]
}
foreach {index column} {7 0 6 1 5 2 4 3} {
    set x [expr {$south_left + $column * ($width + $channel) + ($column >= 2 ? $pll_gap - $channel : 0)}]
    place_macro -macro_name [[dict get $partition_of $index] getName] -orientation R180 -location [list $x $south_bottom]
}
foreach inst $partitions {
    $inst setPlacementStatus FIRM
}

# PLL keep-out, centred on the south edge: no cells and no wires of the cluster
set pll_left [expr {$die_width / 2 - $pll_width / 2}]
set pll_box [list $pll_left 0 [expr {$pll_left + $pll_width}] $pll_height]
create_blockage -region $pll_box
set tech [[ord::get_db] getTech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block_db $layer {*}[lmap value $pll_box {expr {round($value * 1000)}}]
}

# rows stop at the keep-out as at the partitions
foreach row [$block_db getRows] {
    set box [$row getBBox]
    set keep_out [lmap value $pll_box {expr {round($value * 1000)}}]
    if {[$box yMin] >= [lindex $keep_out 3] || [$box xMax] <= [lindex $keep_out 0] || [$box xMin] >= [lindex $keep_out 2]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    lassign [$row getOrigin] x y
    set left_sites [expr {([lindex $keep_out 0] - [$box xMin]) / $step}]
    set right_start [expr {[lindex $keep_out 2] + $step - 1 - ([lindex $keep_out 2] - [$box xMin] + $step - 1) % $step}]
    set right_sites [expr {([$box xMax] - $right_start) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block_db ${name}_west $site $x $y $orient HORIZONTAL $left_sites $step
    odb::dbRow_create $block_db ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
}
cut_rows -halo_width_x 0.54 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.54 -halo_width_y 0.54

# pins: links on the north edge above their partition's column, the stream east,
# the register port, scan and resets west, the clock south beside the keep-out
# the north edge is cut into eight spans in the order of the partitions' centres
set by_centre {}
foreach index {0 1 2 3 4 5 6 7} {
    set box [[dict get $partition_of $index] getBBox]
    lappend by_centre [list $index [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set span [expr {($die_width - 2 * $margin) / 8.0}]
set slot 0
foreach entry [lsort -integer -index 1 $by_centre] {
    set index [lindex $entry 0]
    set names {}
    foreach stem {syn_valid syn_ready rate_req_valid rate_req_ready rate_rsp_valid rate_rsp_ready} {
        lappend names $stem\[$index\]
    }
    for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
        lappend names syn_data\[$bit\] rate_req_data\[$bit\]
    }
    for {set bit [expr {56 * $index}]} {$bit < 56 * ($index + 1)} {incr bit} {
        lappend names rate_rsp_data\[$bit\]
    }
    set left [expr {$margin + $slot * $span}]
    set_io_pin_constraint -pin_names $names -region top:[format %.3f $left]-[format %.3f [expr {$left + $span}]]
    incr slot
}
set_io_pin_constraint -pin_names [lmap port [get_ports {bs_*}] {get_full_name $port}] -region right:*
set west_pins [lmap port [get_ports {reg_* scan_* rst_n}] {get_full_name $port}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names {clk} -region bottom:[format %.3f [expr {$pll_left - 6}]]-[format %.3f [expr {$pll_left - 2}]]
place_pins -hor_layers M6 -ver_layers M7 -min_distance 0.128

source [file join [file dirname [info script]] pdn.tcl]
