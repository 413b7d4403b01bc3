source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] ir_exact_powers.tcl]
read_db $::env(PARTITION_DB)
load_timing

set block_db [ord::get_db_block]
set die [$block_db getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "ir_exact: the partition's die starts at ([$die xMin], [$die yMin]), not at its origin"
}
set_instance_powers $block_db $::env(POWER_LIST)

# one deck a rail, every M6 node a source; the flat solve keeps only its wires and sinks
set stem $::env(IR_DIR)/$::env(IR_NAME)
set supply $::env(IR_SUPPLY_V)
foreach rail {VDD VSS} {
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $rail -voltage $volts -corner slow
    analyze_power_grid -net $rail -corner slow -source_type FULL \
        -voltage_file ${stem}_partition_$rail.voltage.csv
    write_pg_spice -net $rail -corner slow -source_type FULL ${stem}_partition_$rail.sp
}
puts [format "ir_exact: partition die %d x %d at %d per micron" [$die xMax] [$die yMax] [$block_db getDbUnitsPerMicron]]
