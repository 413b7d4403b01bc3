# every instance that has a timing model must draw its workload power, so that none
# falls back to the timer's default activity
proc set_instance_powers {block_db power_list} {
    set powers [dict create]
    set stream [open $power_list]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name power
        dict set powers $name $power
    }
    close $stream

    set missing {}
    set total 0.0
    foreach inst [$block_db getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $powers $name]} {
            set power [dict get $powers $name]
            dict unset powers $name
            set_pdnsim_inst_power -inst [$inst getName] -power $power
            set total [expr {$total + $power}]
            continue
        }
        set timing_inst [sta::find_instance [$inst getName]]
        if {$timing_inst ne "NULL" && [$timing_inst liberty_cell] ne "NULL"} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "ir_exact: [llength $missing] instances have no power in $power_list, such as [lrange $missing 0 4]"
    }
    if {[dict size $powers]} {
        error "ir_exact: $power_list names [dict size $powers] instances that the layout lacks, such as [lrange [dict keys $powers] 0 4]"
    }
    puts [format "ir_exact: %.4f mW over the instances of %s" [expr {$total * 1000}] [$block_db getName]]
}
