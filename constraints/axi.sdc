set axi_inputs [get_ports {axi_rst_n axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid axi_irq}]

set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 10.0 $axi_inputs
set_input_delay {*}$outside -min 0.1 $axi_inputs
set_output_delay {*}$outside -max 10.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
