# one corner's timing view, and the abstract, of a placed or routed level
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/$::env(VIEW_STAGE).odb
load_timing
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${block}_$corner $::env(VIEW_DIR)/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$block.lef
}
