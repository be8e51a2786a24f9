name,figure,value
larch_hdrc,bench_line_cycles,1056
larch_hdrc,cell_area_um2,1.20055e+06
larch_hdrc,core_area_um2,8.27187e+06
larch_hdrc,die_area_um2,8.40558e+06
larch_hdrc,excepted_endpoints,0
larch_hdrc,exceptions,12
larch_hdrc,hold_slack_ns,0.033668
larch_hdrc,period_ns,10
larch_hdrc,power_mw,204.91
larch_hdrc,setup_slack_ns,0.043322
larch_hdrc,synth_cells,113284
larch_hdrc,timed_endpoints,81792
larch_hdrc,wire_length_um,6.42626e+06
