# clock latency and the constraints as resolved on the routed layout, one mode and corner a session
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/$::env(HANDOFF_STAGE).odb
set ::clock_tree_built 1
load_timing
read_spef $out_dir/6_final.spef
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
set report $::env(HANDOFF_REPORT)

write_sdc -digits 4 $::env(HANDOFF_SDC)

# the abstract blocks every layer in use over the whole die, the PLL keep-out too; the
# keep-out holds nothing of the level, so its blockages are cut out for the PLL's placement
proc cut_rect {rect box} {
    lassign $rect x1 y1 x2 y2
    lassign $box left bottom right top
    if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} {
        return [list $rect]
    }
    set pieces {}
    if {$x1 < $left} { lappend pieces [list $x1 $y1 $left $y2] }
    if {$x2 > $right} { lappend pieces [list $right $y1 $x2 $y2] }
    set inner_left [expr {max($x1, $left)}]
    set inner_right [expr {min($x2, $right)}]
    if {$y1 < $bottom} { lappend pieces [list $inner_left $y1 $inner_right $bottom] }
    if {$y2 > $top} { lappend pieces [list $inner_left $top $inner_right $y2] }
    return $pieces
}

if {[info exists ::env(HANDOFF_LEF)]} {
    set block_db [ord::get_db_block]
    set micron [$block_db getDbUnitsPerMicron]
    set keep_outs {}
    foreach blockage [$block_db getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
    }
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).whole
    set stream [open $::env(HANDOFF_LEF).whole]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    set stream [open $::env(HANDOFF_LEF) w]
    set in_obs 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} { set in_obs 1 }
        if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            set rects [list [list $x1 $y1 $x2 $y2]]
            foreach box $keep_outs {
                set rects [concat {*}[lmap rect $rects {cut_rect $rect $box}]]
            }
            foreach rect $rects {
                puts $stream [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
            }
            continue
        }
        if {$in_obs && [string trim $line] eq "END"} { set in_obs 0 }
        puts $stream $line
    }
    close $stream
    file delete $::env(HANDOFF_LEF).whole
    puts "handoff: abstract with [llength $keep_outs] keep-out cut from its blockages: $keep_outs"
}

# latency at the register clock pins, with and without the partitions' own trees
set stream [open $report w]
puts $stream "handoff: $block mode $::env(HANDOFF_MODE) corner $corner, $::env(HANDOFF_STAGE).odb and 6_final.spef"
close $stream
report_clock_latency -include_internal_latency -digits 1 >> $report
report_clock_latency -digits 1 >> $report

# the same without the derates, as insertion delay
unset_timing_derate
set stream [open $report a]
puts $stream "handoff: without derates"
close $stream
report_clock_latency -include_internal_latency -digits 1 >> $report

# arrival at each hardened partition's clock pin, without the derates
set stream [open $report a]
foreach instance [get_cells -quiet -hierarchical -filter "ref_name == cabac_partition"] {
    set pin [get_pins [get_full_name $instance]/clk]
    puts $stream [format "handoff: partition clock pin %s arrival min %.1f max %.1f" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $stream
puts "handoff: wrote $report and $::env(HANDOFF_SDC)"
