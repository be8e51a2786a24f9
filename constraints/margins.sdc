# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the library's fanout limit also binds the clock nets
set_max_fanout 8 [current_design]

# drivers and loads outside the block
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {cod_data[*] cod_valid cod_eol cod_eof}]
set_load 0.010 [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid axi_irq}]
set_load 0.010 [get_ports {scan_out[*] mbist_done mbist_fail}]
