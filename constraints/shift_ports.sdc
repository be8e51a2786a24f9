set core_inputs [get_ports {pix_data[*] pix_fv pix_lv pix_ob cod_ready rst_n scan_en test_mode mbist_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cod_data[*] cod_valid cod_eol cod_eof mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_inputs [get_ports {axi_rst_n axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready scan_in[7]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid axi_irq scan_out[7]}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.1 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 10.0 $axi_inputs
set_input_delay {*}$outside -min 0.1 $axi_inputs
set_output_delay {*}$outside -max 10.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
