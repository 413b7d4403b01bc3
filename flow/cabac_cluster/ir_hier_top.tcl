source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] bumps.tcl]
read_db $::env(TOP_DB)
load_timing

set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set scale $::env(IR_SCALE)

# partitions at the measured power, the top's own cells at their timing power
set partition_power [expr {$scale * $::env(PARTITION_POWER_MW) / 1000.0}]
set listing [open $out_dir/ir_hier_partitions.txt w]
set top_power 0.0
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq "cabac_partition"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
        set box [$inst getBBox]
        puts $listing [join [list [$inst getName] [$inst getOrient] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]] ,]
        continue
    }
    set timing_inst [sta::find_instance [$inst getName]]
    if {$timing_inst eq "NULL" || [$timing_inst liberty_cell] eq "NULL"} continue
    set power [expr {$scale * [lindex [sta::instance_power $timing_inst [sta::cmd_corner]] 3]}]
    if {$power > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set top_power [expr {$top_power + $power}]
    }
}
close $listing
puts [format "ir_hier: partitions %.2f mW each, top cells %.2f mW" [expr {$partition_power * 1000}] [expr {$top_power * 1000}]]

# bumps, as in the grid-only run
set supply 0.63
foreach rail {VDD VSS} {
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    set sources [open $out_dir/ir_hier_top_$rail.src w]
    foreach site [bump_sites $die_width $die_height] {
        lassign $site x y site_rail pll
        if {$site_rail ne $rail || $pll} continue
        foreach dx {-6 -2 2 6} {
            foreach dy {-6 -2 2 6} {
                puts $sources [format "%.3f, %.3f, 1.0, %.3f" [expr {$x + $dx}] [expr {$y + $dy}] $volts]
            }
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $rail -voltage $volts -corner slow
    analyze_power_grid -net $rail -corner slow -vsrc $out_dir/ir_hier_top_$rail.src \
        -voltage_file $out_dir/ir_hier_top_$rail.voltage.csv
    write_pg_spice -net $rail -corner slow -vsrc $out_dir/ir_hier_top_$rail.src $out_dir/ir_hier_top_$rail.sp
}
