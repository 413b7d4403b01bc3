# units: ps and fF

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram7_256x32 */fakeregfile_128x64}]

# drivers and loads at the partition boundary
# timing views are written without the driver, which would count in every arc
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 2.0 [all_outputs]
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
