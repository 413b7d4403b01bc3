# the worst setup paths of a routed level at one corner, for closure: the partition alone
# (PARTITION_NETLIST, PARTITION_SPEF) or the cluster flat with every partition's SPEF
# under its instance (CLUSTER_NETLIST, CLUSTER_SPEF as well), timed against SDC
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out $::env(PATHS_OUT)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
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
set cluster [info exists ::env(CLUSTER_NETLIST)]
if {$cluster} {
    read_verilog $::env(CLUSTER_NETLIST)
    link_design cabac_cluster
} else {
    link_design cabac_partition
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$cluster} {
    read_spef $::env(CLUSTER_SPEF)
    set partitions [get_cells -filter "ref_name == cabac_partition" *]
    if {[llength $partitions] != 8} {
        puts "paths: FAIL, [llength $partitions] partition instances, 8 expected"
        exit 1
    }
    foreach inst $partitions {
        read_spef -path [get_full_name $inst] $::env(PARTITION_SPEF)
    }
} else {
    read_spef $::env(PARTITION_SPEF)
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end > $out.ends.rpt
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $out.full.rpt
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -format end > $out.hold.rpt
puts [format "paths %s: setup %.1f ps, hold %.1f ps, tns %.1f ps" $corner [sta::worst_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -max]]
