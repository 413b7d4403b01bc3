# The clock leaves of a routed cluster at one corner (typical by default): for each leaf
# buffer, its sinks, the row tag registers among them, its load, the slew at its sinks
# and their latency; the cluster's netlist and SPEF with the partitions as their views.
# For the ECO record: which leaves took the row tag registers, and what they cost.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typical"}]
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
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(CLUSTER_NETLIST)
link_design cabac_cluster
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(CLUSTER_SPEF)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null

set out [open $::env(LEAVES_OUT) w]
puts $out "# leaf, sinks, row tag sinks, load fF, worst sink slew ps, latency min ps, latency max ps"
foreach cell [get_cells clkbuf_leaf_*] {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $pin]
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    set count [llength $sinks]
    set tags 0
    set slew 0.0
    set low 1e9
    set high -1e9
    foreach sink $sinks {
        if {[string match *u_row_tag* [get_full_name $sink]]} { incr tags }
        set value [get_property $sink slew_max]
        if {$value > $slew} { set slew $value }
        set arrival [get_property $sink arrival_max_rise]
        if {$arrival < $low} { set low $arrival }
        if {$arrival > $high} { set high $arrival }
    }
    sta::redirect_string_begin
    report_net -digits 3 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: *([0-9.]+)} $text -> load] && ![regexp {Total capacitance: *([0-9.]+)} $text -> load]} {
        puts "clock_leaves: no capacitance in the report of [get_full_name $net]"
        exit 1
    }
    puts $out [format "%s, %d, %d, %.2f, %.1f, %.1f, %.1f" [get_full_name $cell] $count $tags $load $slew $low $high]
}
close $out
