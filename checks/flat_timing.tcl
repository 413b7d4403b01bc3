# setup and hold across the hierarchy: the cluster's and every partition's routed
# netlist and parasitics in one session, one corner a session (CORNERS)
source [file join [file dirname [info script]] .. flow setup.tcl]
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design cabac_cluster
set ::clock_tree_built 1
load_timing
read_spef $::env(CLUSTER_SPEF)
foreach inst [get_cells -filter "ref_name == cabac_partition" *] {
    read_spef -path [get_full_name $inst] $::env(PARTITION_SPEF)
}
set_propagated_clock [all_clocks]

set corner [lindex $corners 0]
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded > $out_dir/flat_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded > $out_dir/flat_${corner}_hold.rpt
puts [format "flat %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    exit 1
}
