# set_clock_latency on a pin is ignored once the clock is propagated, so the middle line store
# macro gets three delay cells in front of its clock pin instead
set macro [sram_named *line_ram_1*]
set box [[$macro findITerm A_CLK] getBBox]
for {set step 0} {$step < 3} {incr step} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [$macro getName]/A_CLK] -buffer_name clock_lead_late_$step \
    -location [list [to_um [$box xMin]] [expr {[to_um [$box yMin]] - 15.0}]]
}
puts "three delay cells before [$macro getName]/A_CLK"
