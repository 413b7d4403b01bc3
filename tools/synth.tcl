set top $::env(SYNTH_TOP)
set file_list $::env(SYNTH_FILES)
set sdc_file $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# slow corner, three thresholds
foreach {family date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib.gz
    }
}
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
foreach view [expr {[info exists ::env(SYNTH_LIBS)] ? $::env(SYNTH_LIBS) : ""}] {
    read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, the x1 flops have: see flow/scan.tcl
set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *SDF* *ICGx*DC* *x1p*_ASAP7* *xp*_ASAP7* *BUFx24* *HB*}

set list_channel [open $file_list]
set sources [split [string trim [read $list_channel]] "\n"]
close $list_channel
set options {}
foreach assignment [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend options -parameter $assignment
}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc_file
# SYNTH_CLOCK_GATING=1 puts enabled registers behind clock gates of the library: ASAP7
# has no flip-flop with an enable pin, so a register that holds its word costs a
# multiplexer on each bit, where a gate serves the whole word. A weight of power turns
# gating on and chooses the gates by the activity of the registers; the register
# policy keep still pairs every register with the source's
set weight {}
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
    set weight {-power 1}
}
synthesize -effort medium {*}$weight -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist $out_dir/synth.v
