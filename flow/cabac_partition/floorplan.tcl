set utilization 0.53
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set macro_halo 1.08

# outline from the netlist's area
set block_db [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width [expr {ceil($core_side / $site_width / 2) * 2 * $site_width}]
set core_height [expr {ceil($core_side / $row_height / 2) * 2 * $row_height}]
# a speed grade keeps its release's outline, so that it drops in: PARTITION_CORE names
# the core's width and height in um
if {[info exists ::env(PARTITION_CORE)]} {
    lassign $::env(PARTITION_CORE) core_width core_height
    puts [format "outline: core kept at %.3f x %.3f um, %.1f%% utilization" $core_width $core_height \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros by their role
proc macro_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# bin queue on the west edge beside the binarizer, pins facing east
set queue [macro_of fakeregfile_128x64 *queue*]
lassign [macro_size $queue] width height
place_macro -macro_name [$queue getName] -orientation MY \
    -location [list $core_left [snap [expr {($core_bottom + $core_top - $height) / 2}] $row_height]]

# substream halves on the east edge beside the packer, pins facing west, stacked
# from above the outgoing snapshot macro in the south-east corner
set halves [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block_db getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? $inst : [continue]}}]]
if {[llength $halves] != 2} {
    error "expected two substream buffer halves"
}
lassign [macro_size [lindex $halves 0]] width height
lassign [macro_size [macro_of fakeram7_64x28 *outgoing*]] snapshot_width snapshot_height
set gap [expr {4 * $row_height}]
set stack_bottom [snap [expr {$core_bottom + $snapshot_height + $gap}] $row_height]
if {$stack_bottom + 2 * $height + $gap > $core_top} {
    error "the substream halves do not fit on the east edge"
}
set x [snap [expr {$core_right - $width}] $site_width]
place_macro -macro_name [[lindex $halves 0] getName] -orientation R0 -location [list $x $stack_bottom]
place_macro -macro_name [[lindex $halves 1] getName] -orientation R0 \
    -location [list $x [expr {$stack_bottom + $height + $gap}]]

# snapshot macros in the south corners beside their ports
set incoming [macro_of fakeram7_64x28 *incoming*]
set outgoing [macro_of fakeram7_64x28 *outgoing*]
lassign [macro_size $incoming] width height
place_macro -macro_name [$incoming getName] -orientation MY -location [list $core_left $core_bottom]
place_macro -macro_name [$outgoing getName] -orientation R0 \
    -location [list [snap [expr {$core_right - $width}] $site_width] $core_bottom]

# rows stop short of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the spine side, west to east in data-flow order
set pin_groups {
    {snap_in_*}
    {syn_*}
    {clk rst_n}
    {bist_* scan_*}
    {rate_*}
    {sub_*}
    {snap_out_*}
    {sts_*}
}
set edge_length [expr {$die_width - 2 * $core_margin}]
set group_pins {}
set total_pins 0
foreach group $pin_groups {
    set names {}
    foreach pattern $group {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lappend group_pins $names
    incr total_pins [llength $names]
}
set start $core_margin
foreach names $group_pins {
    set span [expr {$edge_length * [llength $names] / double($total_pins)}]
    set_io_pin_constraint -pin_names $names -region bottom:[format %.3f $start]-[format %.3f [expr {$start + $span}]]
    set start [expr {$start + $span}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

source [file join [file dirname [info script]] pdn.tcl]
