# units: ps and fF
set sdc_dir [file dirname [info script]]

# core clock at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode holds scan_en at 1
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/cabac_partition_common.sdc

set functional_inputs [get_ports {rst_n syn_valid syn_data[*] rate_req_valid rate_req_data[*] rate_rsp_ready sub_ready snap_out_credit snap_in_valid snap_in_data[*] snap_in_row[*] bist_start}]
set functional_outputs [get_ports {syn_ready rate_req_ready rate_rsp_valid rate_rsp_data[*] sub_valid sub_data[*] sub_head sub_last snap_out_valid snap_out_data[*] snap_out_row[*] snap_in_credit bist_done bist_fail[*] sts_idle sts_error[*]}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
