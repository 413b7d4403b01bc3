source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_db $out_dir/2_floorplan.odb
load_timing
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)

# first placement, then chains by location, then the placement that counts
global_placement -density $::env(PLACE_DENSITY) -skip_io
if {$block eq "cabac_cluster"} {
    scan_stitch_cluster $::env(PARTITION_CHAIN_LENGTHS)
} else {
    scan_stitch $::env(SCAN_CHAINS) "scan_in\[%d\]" "scan_out\[%d\]" scan_en
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
# a buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max > $out_dir/3_place_wns.rpt
report_tns > $out_dir/3_place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/3_place_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} > $out_dir/3_place_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/3_place_electrical.rpt
report_design_area > $out_dir/3_place_area.rpt
check_setup -verbose > $out_dir/3_place_check_setup.rpt

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v
