source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] bumps.tcl]
source [file join [file dirname [info script]] ir_exact_powers.tcl]
read_db $::env(TOP_DB)
load_timing

# M8 and M9 at the kit's own resistance, that of the extraction rules at the layer's
# narrowest width, in place of the M7 per square that setup.tcl gives them
set stream [open $platform/rcx_patterns.rules]
set rules [read $stream]
close $stream
foreach {layer level} {M8 8 M9 9} {
    if {![regexp "\nMetal $level RESOVER 0\nDIST count \[0-9\]+ width (\[0-9.eE+-\]+)\n\\S+ \\S+ \\S+ (\[0-9.eE+-\]+)\n" \
            $rules -> width resistance]} {
        error "ir_exact: no resistance for $layer in $platform/rcx_patterns.rules"
    }
    set_layer_rc -layer $layer -resistance $resistance
    puts "ir_exact: $layer $resistance per micron at $width um from rcx_patterns.rules"
}

set block_db [ord::get_db_block]
set_instance_powers $block_db $::env(POWER_LIST)

# placements in database units
set stem $::env(IR_DIR)/$::env(IR_NAME)
set listing [open ${stem}_partitions.txt w]
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq "cabac_partition"} {
        set box [$inst getBBox]
        puts $listing [join [list [string map {\\ {}} [$inst getName]] [$inst getOrient] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    }
}
close $listing
puts "ir_exact: top at [$block_db getDbUnitsPerMicron] per micron"

# bumps as ideal sources, 16 points under each pad
set die [$block_db getDieArea]
set die_width [expr {[$die xMax] / double([$block_db getDbUnitsPerMicron])}]
set die_height [expr {[$die yMax] / double([$block_db getDbUnitsPerMicron])}]
set supply $::env(IR_SUPPLY_V)
foreach rail {VDD VSS} {
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    set sources [open ${stem}_top_$rail.src w]
    foreach site [bump_sites $die_width $die_height] {
        lassign $site x y site_rail pll
        if {$site_rail ne $rail || $pll} continue
        foreach dx {-6 -2 2 6} {
            foreach dy {-6 -2 2 6} {
                puts $sources [format "%.3f, %.3f, 1.0, %.3f" [expr {$x + $dx}] [expr {$y + $dy}] $volts]
            }
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $rail -voltage $volts -corner slow
    analyze_power_grid -net $rail -corner slow -vsrc ${stem}_top_$rail.src \
        -voltage_file ${stem}_top_$rail.voltage.csv
    write_pg_spice -net $rail -corner slow -vsrc ${stem}_top_$rail.src ${stem}_top_$rail.sp
}
