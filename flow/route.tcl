source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)

# a little room on the lower layers, where pins crowd
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.2
global_route -congestion_report_file $out_dir/5_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.005
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/5_congestion_after_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $out_dir/5_groute_wns.rpt
report_worst_slack -min >> $out_dir/5_groute_wns.rpt
write_db $out_dir/5_groute.odb

detailed_route -output_drc $out_dir/5_route_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)
# fill and decaps of each threshold, so every cell's implant finds a like neighbour
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement
write_db $out_dir/5_route.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $out_dir/5_route_wns.rpt
report_worst_slack -min >> $out_dir/5_route_wns.rpt
report_tns >> $out_dir/5_route_wns.rpt
