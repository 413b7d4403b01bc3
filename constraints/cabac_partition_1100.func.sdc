# units: ps and fF
# functional mode of the 1.1 GHz grade's partition
set sdc_dir [file dirname [info script]]

source $sdc_dir/cabac_grade_1100.sdc

# core clock of the 1.1 GHz grade
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/cabac_partition_common.sdc

# row pipeline links: the top's north-edge buffer drives them over M7. The budget is
# the cluster's 400 ps at its pins plus the top's share of the wire (200 ps in, 150 ps
# out), which does not scale with the period
set north_input_budget [expr {400 + 200}]
set north_output_budget [expr {400 + 150}]
set north_inputs [get_ports {syn_valid syn_data[*] rate_req_valid rate_req_data[*] rate_rsp_ready}]
set north_outputs [get_ports {syn_ready rate_req_ready rate_rsp_valid rate_rsp_data[*]}]
set_input_delay {*}$outside -max $north_input_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_output_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# spine links to the top's registers: the budget splits the cycle evenly
set spine_budget [expr {$core_period / 2.0}]
set spine_inputs [get_ports {rst_n sub_ready snap_out_credit snap_in_valid snap_in_data[*] snap_in_row[*] bist_start}]
set spine_outputs [get_ports {sub_valid sub_data[*] sub_head sub_last snap_out_valid snap_out_data[*] snap_out_row[*] snap_in_credit bist_done bist_fail[*] sts_idle sts_error[*]}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan ports: the tester holds them still in this mode, so they take a token budget
set_input_delay {*}$outside -max 50 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 50 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
