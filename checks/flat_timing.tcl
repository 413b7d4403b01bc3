# setup and hold across the hierarchy: the cluster's and every partition's routed
# netlist and parasitics in one session, one corner a session (CORNER)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

# cells, memories and the partition's own view for the macros it holds
foreach {family date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.lib.gz
    }
}
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design cabac_cluster
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# parasitics: the top's, then each partition's under its instance
read_spef $::env(CLUSTER_SPEF)
set partitions [get_cells -filter "ref_name == cabac_partition" *]
if {[llength $partitions] != 8} {
    puts "flat: [llength $partitions] partition instances found, 8 expected"
    exit 1
}
foreach inst $partitions {
    read_spef -path [get_full_name $inst] $::env(PARTITION_SPEF)
}
set_propagated_clock [all_clocks]
report_parasitic_annotation > $out_dir/flat_${corner}_annotation.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded > $out_dir/flat_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded > $out_dir/flat_${corner}_hold.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end > $out_dir/flat_${corner}_hold_ends.rpt
puts [format "flat %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    exit 1
}
