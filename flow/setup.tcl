set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# corners
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach {family date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        foreach vt {RVT LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.lib.gz
        }
    }
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
foreach {corner view} [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
    if {$corner in $corners} {
        read_liberty -corner $corner $view
    }
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach view [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    read_lef $view
}

proc load_timing {} {
    global platform
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    # the platform leaves M8 and M9 without resistance: take M7's per square
    set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47e-1
    set_extraction_rules_file $platform/rcx_patterns.rules
}

set dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *SDFL* *ICGx*DC* *x1p*_ASAP7* *xp*_ASAP7* *BUFx24* *HB*}
