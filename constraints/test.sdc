set core_inputs [get_ports {rst_n scan_en test_mode mbist_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.0 $core_inputs
set_input_delay {*}$outside -min 0.1 $core_inputs
set_output_delay {*}$outside -max 5.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
