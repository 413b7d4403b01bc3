# grid-only run: each partition draws its share of the peak power at its supply pins,
# fed from the bumps that the cluster owns
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] bumps.tcl]
read_db $out_dir/2_floorplan.odb
load_timing

set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set partition_power [expr {$::env(IR_SCALE) * $::env(PARTITION_POWER_MW) / 1000.0}]
set listing [open $out_dir/ir_grid_blocks.txt w]
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq "cabac_partition"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
        set box [$inst getBBox]
        puts $listing [join [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]] ,]
    }
}
close $listing

set supply 0.63
foreach rail {VDD VSS} {
    set sources [open $out_dir/ir_grid_$rail.src w]
    foreach site [bump_sites $die_width $die_height] {
        lassign $site x y site_rail pll
        if {$site_rail ne $rail || $pll} continue
        # points spread over the pad, on the M9 straps under it
        foreach dx {-6 -2 2 6} {
            foreach dy {-6 -2 2 6} {
                puts $sources [format "%.3f, %.3f, 1.0, %.3f" [expr {$x + $dx}] [expr {$y + $dy}] [expr {$rail eq "VDD" ? $supply : 0.0}]]
            }
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}] -corner slow
    analyze_power_grid -net $rail -corner slow -vsrc $out_dir/ir_grid_$rail.src \
        -voltage_file $out_dir/ir_grid_$rail.voltage.csv
}
