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

# a reader warning means a SPEF name that the netlist lacks, so part of a net is lost
proc read_parasitics {corner args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    set warnings [regexp -all -line {^Warning} $output]
    if {$failed} {
        puts "flat $corner: FAIL, read_spef [lindex $args end]: $message"
        exit 1
    }
    if {$warnings > 0} {
        puts "flat $corner: FAIL, $warnings reader warnings in [lindex $args end]"
        exit 1
    }
}

# parasitics: the top's first, since a net read at the top replaces what is held for it,
# and each partition then adds its own side of every net that crosses its boundary
read_parasitics $corner $::env(CLUSTER_SPEF)
set partitions [get_cells -filter "ref_name == cabac_partition" *]
if {[llength $partitions] != 8} {
    puts "flat: [llength $partitions] partition instances found, 8 expected"
    exit 1
}
foreach inst $partitions {
    read_parasitics $corner -path [get_full_name $inst] $::env(PARTITION_SPEF)
}
set_propagated_clock [all_clocks]

proc level_of {pin} {
    if {$pin eq "" || [string first / [get_full_name [get_cells -of_objects $pin]]] < 0} {
        return cluster
    }
    return partition
}

# drivers without parasitics, each explained by one rule or the check fails;
# every rule also needs the driver to have no load, so that no wire was drawn
set rules {
    "unused carry" * FAx1_ASAP7_75t_* CON
        "only the adder's sum is used, and its carry-out drives nothing"
    "unused sum" * FAx1_ASAP7_75t_* SN
        "only the adder's carry is used, and its sum drives nothing"
    "orphan tie" cluster TIELOx1_ASAP7_75t_* L
        "scan stitching took scan_out[16] off the buffer behind this tie, and placement removed the buffer"
}
set annotation_report $out_dir/flat_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report

set unannotated {}
set partial {}
set loads_of {}
set section ""
set stream [open $annotation_report]
foreach line [split [read -nonewline $stream] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_found]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_found]} {
        set section partial
    } elseif {$line eq ""} {
        continue
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        lappend unannotated $name
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    } elseif {$section eq "partial" && [llength $partial] > 0 && [regexp {^  (\S+)$} $line -> name]} {
        dict lappend loads_of [lindex $partial end] $name
    } else {
        puts "flat $corner: FAIL, unparsed line in $annotation_report: $line"
        exit 1
    }
}
close $stream
if {![info exists unannotated_found] || ![info exists partial_found]
    || $unannotated_found != [llength $unannotated] || $partial_found != [llength $partial]} {
    puts "flat $corner: FAIL, $annotation_report does not match its own counts"
    exit 1
}

set counts {}
foreach {class level_pattern cell_pattern pin_pattern reason} $rules {
    dict set counts $class {cluster 0 partition 0}
}
dict set counts unexplained {cluster 0 partition 0}
set listing [open $out_dir/flat_${corner}_unannotated.rpt w]
puts $listing "# class, level, driver, cell, net"
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    set class unexplained
    set level [level_of $pin]
    if {$pin eq ""} {
        set cell_name port
        set net_name $name
    } else {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_property $cell ref_name]
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {$net eq "" ? "none" : [get_full_name $net]}]
        set loads 0
        foreach edge [get_timing_edges -from $pin] {
            if {[string match "* wire" [get_full_name $edge]]} {
                incr loads
            }
        }
        foreach {rule level_pattern cell_pattern pin_pattern reason} $rules {
            if {$loads == 0 && [string match $level_pattern $level] && [string match $cell_pattern $cell_name]
                && [string match $pin_pattern [get_property $pin lib_pin_name]]} {
                set class $rule
                break
            }
        }
    }
    dict set counts $class $level [expr {[dict get $counts $class $level] + 1}]
    puts $listing "$class, $level, $name, $cell_name, $net_name"
}
foreach name $partial {
    set pin [get_pins -quiet $name]
    set level [level_of $pin]
    dict set counts unexplained $level [expr {[dict get $counts unexplained $level] + 1}]
    set cell_name [expr {$pin eq "" ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set net [get_nets -quiet -of_objects [expr {$pin eq "" ? [get_ports $name] : $pin}]]
    set net_name [expr {$net eq "" ? "none" : [get_full_name $net]}]
    set loads [expr {[dict exists $loads_of $name] ? [join [dict get $loads_of $name] { }] : "not listed"}]
    puts $listing "partly annotated, $level, $name, $cell_name, $net_name, loads without parasitics: $loads"
}
close $listing

puts "flat $corner: $unannotated_found drivers unannotated, $partial_found partly annotated"
foreach {class level_pattern cell_pattern pin_pattern reason} $rules {
    puts [format "flat %s: %-12s %3d at the cluster, %3d in partitions (%s)" $corner $class \
        [dict get $counts $class cluster] [dict get $counts $class partition] $reason]
}
set unexplained [expr {[dict get $counts unexplained cluster] + [dict get $counts unexplained partition]}]
puts [format "flat %s: %-12s %3d at the cluster, %3d in partitions" $corner unexplained \
    [dict get $counts unexplained cluster] [dict get $counts unexplained partition]]
if {$unexplained > 0} {
    puts "flat $corner: FAIL, $unexplained drivers lack parasitics that no rule explains\
        (flat_${corner}_unannotated.rpt)"
    exit 1
}

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded > $out_dir/flat_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded > $out_dir/flat_${corner}_hold.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end > $out_dir/flat_${corner}_hold_ends.rpt
puts [format "flat %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    exit 1
}
