# units: ps and fF
# shift mode of the 1.1 GHz grade's cluster: the release's, with the grade's core
# period in the crossing and reset bounds of the common file
set sdc_dir [file dirname [info script]]
source $sdc_dir/cabac_grade_1100.sdc

# clocks at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# shift mode holds scan_en at 1
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/cabac_cluster_1100_common.sdc

set functional_inputs [get_ports {syn_valid[*] syn_data[*] rate_req_valid[*] rate_req_data[*] rate_rsp_ready[*] bs_ready}]
set functional_outputs [get_ports {syn_ready[*] rate_req_ready[*] rate_rsp_valid[*] rate_rsp_data[*] bs_valid bs_data[*] bs_head bs_last}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 4500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan chains 0 to 15 on clk, 16 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 5000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 5000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[16]}]
