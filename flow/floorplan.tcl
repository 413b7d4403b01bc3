source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $block
load_timing
set_dont_use $dont_use

source [file join [file dirname [info script]] $block floorplan.tcl]
source [file join [file dirname [info script]] scan.tcl]
scan_swap

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
