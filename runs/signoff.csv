name,figure,value
larch_hdrc,bench_line_cycles,1056
larch_hdrc,cell_area_um2,1.19751e+06
larch_hdrc,core_area_um2,8.27187e+06
larch_hdrc,die_area_um2,8.40558e+06
larch_hdrc,excepted_endpoints,0
larch_hdrc,exceptions,10
larch_hdrc,hold_slack_ns,0.040851
larch_hdrc,period_ns,10
larch_hdrc,power_mw,206.416
larch_hdrc,setup_slack_ns,0.05082
larch_hdrc,synth_cells,112900
larch_hdrc,timed_endpoints,89194
larch_hdrc,wire_length_um,6.33105e+06
