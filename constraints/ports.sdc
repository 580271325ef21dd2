source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INGRESS, WEST EDGE
set ingress_in [get_ports {in_valid in_sop in_eop in_hdr[*] in_data[*]}]
set_input_delay {*}$outside -min 0 $ingress_in
set_input_delay {*}$outside -max $port_max $ingress_in
set_output_delay {*}$outside -min 0 [get_ports in_credit]
set_output_delay {*}$outside -max $port_max [get_ports in_credit]

# EGRESS, EAST EDGE
set egress_out [get_ports {eg_valid eg_sop eg_eop eg_hdr[*] eg_data[*]}]
set_output_delay {*}$outside -min 0 $egress_out
set_output_delay {*}$outside -max $port_max $egress_out
set_input_delay {*}$outside -min 0 [get_ports eg_credit]
set_input_delay {*}$outside -max $port_max [get_ports eg_credit]

# PASS-THROUGH, NORTH IN AND SOUTH OUT
set pass_in [get_ports {pt_in_valid pt_in_data[*]}]
set pass_out [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$outside -min 0 $pass_in
set_input_delay {*}$outside -max $port_max $pass_in
set_output_delay {*}$outside -min 0 $pass_out
set_output_delay {*}$outside -max $port_max $pass_out

# NODE ID AND SCAN
set static_in [get_ports {node_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 $static_in
set_input_delay {*}$outside -max $port_max $static_in
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $port_max [get_ports {scan_out[*]}]

# RESET
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max $port_max [get_ports rst_n]

# rst_n is asynchronous to clk and reaches only the clear pins of the two reset synchronizer flops, which release
# it on clk. Those paths are bound to one period from the pin in place of the recovery check, with no removal check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
