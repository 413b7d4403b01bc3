source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/6_final.odb
# the fake memories and the partitions' abstracts have no layout of their own here
set cell_layouts [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
foreach layout [expr {[info exists ::env(EXTRA_GDS)] ? $::env(EXTRA_GDS) : ""}] {
    lappend cell_layouts $layout
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fake.*} $out_dir/6_final.gds
