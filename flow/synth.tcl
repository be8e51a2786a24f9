yosys -import
plugin -i slang

source flow/settings.tcl
file mkdir $build_dir

foreach lib $liberty(slow) {
  read_liberty -lib $lib
}
read_slang --top $design --threads $threads {*}$::env(RTL_FILES)
hierarchy -check -top $design

# assertions are for simulation
chformal -remove
delete {t:$print} {t:$check}

# carry chains as Kogge-Stone trees
synth -flatten -top $design -run :fine -extra-map $lcu_map
synth -top $design -run fine: -extra-map $lcu_map
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

techmap -map $platform_dir/cells_latch.v
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $liberty(slow) 0] {*}$dont_use_args
opt
setundef -zero

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty [lindex $liberty(slow) 0] {*}$dont_use_args -constr $build_dir/abc.constr -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat -liberty [lindex $liberty(slow) 0]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
