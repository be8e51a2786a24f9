source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb

# one nominal extraction, with the rules and cut resistances of the kit, and a scaled copy a corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner [dict keys $corner_cap_scale] {
  write_corner_spef $build_dir/$stage.spef $corner $build_dir/${stage}_$corner.spef
}
