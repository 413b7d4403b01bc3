source [file join [file dirname [info script]] .. setup.tcl]
read_db $::env(PARTITION_DB)
load_timing

set block_db [ord::get_db_block]
set scale $::env(IR_SCALE)
set macro_extra [dict create {*}$::env(MACRO_MW)]

# instance powers from the sign-off's power table where there is one, else the timer's
set table {}
if {$::env(POWER_TABLE) ne "" && [file exists $::env(POWER_TABLE)]} {
    set stream [open $::env(POWER_TABLE)]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        dict set table [lindex $fields 0] [lindex $fields 5]
    }
    close $stream
    puts "ir_hier: instance powers from $::env(POWER_TABLE)"
} else {
    puts "ir_hier: instance powers from the timer"
}

set cells {}
set macros {}
set cell_sum 0.0
set macro_sum 0.0
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set timing_inst [sta::find_instance $name]
    if {$timing_inst eq "NULL" || [$timing_inst liberty_cell] eq "NULL"} continue
    set plain [string map {\\ {}} $name]
    if {[dict exists $table $plain]} {
        set power [dict get $table $plain]
    } else {
        set power [lindex [sta::instance_power $timing_inst [sta::cmd_corner]] 3]
    }
    if {[[$inst getMaster] isBlock]} {
        if {[dict exists $macro_extra $master]} {
            set power [expr {$power + [dict get $macro_extra $master] / 1000.0}]
        }
        lappend macros $name $power
        set macro_sum [expr {$macro_sum + $power}]
    } else {
        lappend cells $name $power
        set cell_sum [expr {$cell_sum + $power}]
    }
}

# shares scaled to the measured totals
set macro_target [expr {$scale * $::env(MACRO_POWER_MW) / 1000.0}]
set cell_target [expr {$scale * ($::env(PARTITION_POWER_MW) - $::env(MACRO_POWER_MW)) / 1000.0}]
foreach {name power} $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$power * $cell_target / $cell_sum}]
}
foreach {name power} $macros {
    set_pdnsim_inst_power -inst $name -power [expr {$power * $macro_target / $macro_sum}]
}
puts [format "ir_hier: cells %.2f mW (%.2f before scaling), macros %.2f mW (%.2f before scaling)" \
    [expr {$cell_target * 1000}] [expr {$cell_sum * 1000}] [expr {$macro_target * 1000}] [expr {$macro_sum * 1000}]]

# each placement fed at its own crossings, at the nominal voltage
set supply 0.63
foreach rail {VDD VSS} {
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $rail -voltage $volts -corner slow
    foreach sources [lsort [glob $out_dir/ir_hier/*_$rail.src]] {
        set stem [file rootname $sources]
        puts "ir_hier: [file tail $stem]"
        analyze_power_grid -net $rail -corner slow -vsrc $sources -voltage_file $stem.voltage.csv
        write_pg_spice -net $rail -corner slow -vsrc $sources $stem.sp
    }
}
