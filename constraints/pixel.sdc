set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 [get_ports {pix_data[*] pix_fv pix_lv pix_ob}]
set_input_delay {*}$outside -min 0.1 [get_ports {pix_data[*] pix_fv pix_lv pix_ob}]
