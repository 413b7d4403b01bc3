set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [glob $platform/lef/fakeram7_64x28.lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_128x64.lef] {
    read_lef $view
}
foreach view [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    read_lef $view
}
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
