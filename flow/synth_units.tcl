yosys -import
plugin -i slang

# the flow's synthesis with the hierarchy kept, for the logic cells of each unit
source flow/settings.tcl
file mkdir $build_dir

foreach lib $liberty(slow) {
  read_liberty -lib $lib
}
read_slang --keep-hierarchy --top $design --threads $threads {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove
delete {t:$print} {t:$check}

synth -top $design -run :fine -extra-map $lcu_map
synth -top $design -run fine: -extra-map $lcu_map
opt -purge
techmap -map $platform_dir/cells_latch.v
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $liberty(slow) 0] {*}$dont_use_args
opt
setundef -zero
set constraints [open $build_dir/abc_units.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty [lindex $liberty(slow) 0] {*}$dont_use_args -constr $build_dir/abc_units.constr -D $synth_period_ps
opt_clean -purge
tee -o $build_dir/units_stat.txt stat -liberty [lindex $liberty(slow) 0]
