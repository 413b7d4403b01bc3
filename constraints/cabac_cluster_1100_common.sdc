# units: ps and fF
# constraints of the 1.1 GHz grade's cluster in every mode; the period comes from
# cabac_grade_1100.sdc, which the mode's file reads first

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads at the cluster's pins
set data_inputs [lsearch -inline -all -not -regexp [all_inputs] {^(clk|reg_clk)$}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_load 4.0 [all_outputs]
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# crossings between the core and the register port
# every crossing goes through a two-flop synchronizer in reg_port, so each path is
# bounded to one core period and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets are asynchronous at the pins and enter their reset synchronizers
# their paths are bounded to one period of their own clock and have no hold check
set_input_delay 50 -clock clk [get_ports rst_n]
set_input_delay 50 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
