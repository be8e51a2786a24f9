name,figure,value
larch_hdrc,bench_line_cycles,1056
larch_hdrc,cell_area_um2,1.16228e+06
larch_hdrc,core_area_um2,8.27187e+06
larch_hdrc,die_area_um2,8.40558e+06
larch_hdrc,excepted_endpoints,0
larch_hdrc,exceptions,12
larch_hdrc,hold_slack_ns,-1.80226
larch_hdrc,period_ns,10
larch_hdrc,power_mw,202.802
larch_hdrc,setup_slack_ns,-7.38429
larch_hdrc,synth_cells,112454
larch_hdrc,timed_endpoints,79652
larch_hdrc,wire_length_um,6.72375e+06
