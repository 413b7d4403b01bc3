# units: ps and fF
set sdc_dir [file dirname [info script]]

# core clock
create_clock -name clk -period 1005 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/cabac_partition_common.sdc

# row pipeline links: the top's north-edge buffer drives them over M7
set north_inputs [get_ports {syn_valid syn_data[*] rate_req_valid rate_req_data[*] rate_rsp_ready}]
set north_outputs [get_ports {syn_ready rate_req_ready rate_rsp_valid rate_rsp_data[*]}]
set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# spine links to the top's registers
set spine_inputs [get_ports {rst_n sub_ready snap_out_credit snap_in_valid snap_in_data[*] snap_in_row[*] bist_start}]
set spine_outputs [get_ports {sub_valid sub_data[*] sub_head sub_last snap_out_valid snap_out_data[*] snap_out_row[*] snap_in_credit bist_done bist_fail[*] sts_idle sts_error[*]}]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan ports: the tester holds them still in this mode, so they take a token budget
set_input_delay {*}$outside -max 50 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 50 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
