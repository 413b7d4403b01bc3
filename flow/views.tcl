# one corner's timing view, and the abstract, of a placed or routed level
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/$::env(VIEW_STAGE).odb
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
    load_timing
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
} else {
    load_timing
    estimate_parasitics -placement
}
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${block}_$corner $::env(VIEW_DIR)/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$block.lef
}
