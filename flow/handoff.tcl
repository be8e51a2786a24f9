source flow/common.tcl
set handoff_dir $build_dir/handoff
set final_db $build_dir/6_final.odb
set spef $handoff_dir/$design.spef

proc require_file {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

switch $::env(HANDOFF_STEP) {
  layout {
    read_db $final_db

    # abstract and netlists
    # The abstract obstructs Metal1 to TopMetal1 over the whole block, because the chip may cross it on TopMetal2 only.
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog -remove_cells $fill_cells $handoff_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design}_power.v

    # parasitics
    # The kit's extraction rules have one process corner. The slow and fast models read copies
    # of the one SPEF file with the corner's capacitance scale.
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    require_file $spef
  }

  sdc {
    # Port budgets refer to the built tree, so each mode's constraints are written out resolved against it.
    set mode $::env(HANDOFF_MODE)
    read_libraries
    read_db $final_db
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $handoff_dir/${design}_$mode.sdc
  }

  model {
    # Only this corner's libraries are read. With several corners loaded, the fast model takes the slow
    # clock-to-output delays and would hide hold misses at the chip level.
    set corner $::env(HANDOFF_CORNER)
    foreach lib $liberty($corner) {
      read_liberty $lib
    }
    read_db $final_db
    if {[dict exists $corner_cap_scale $corner]} {
      set corner_spef $build_dir/handoff_$corner.spef
      write_corner_spef $spef $corner $corner_spef
      read_spef $corner_spef
    } else {
      read_spef $spef
    }

    # The block's driving cell is left out of the model's constraints, because its delay would otherwise
    # be folded into every input's setup time and counted again with the chip's own driver.
    set model_sdc $build_dir/handoff_model_$corner.sdc
    set source [open $handoff_dir/${design}_func.sdc]
    set target [open $model_sdc w]
    while {[gets $source line] >= 0} {
      if {![string match set_driving_cell* $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    read_sdc $model_sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
    require_file $handoff_dir/${design}_$corner.lib
  }

  check {
    # abstract and netlist
    read_physical
    read_lef $handoff_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$design.lef has no macro $design"
    }
    foreach lib $liberty(slow) {
      read_liberty $lib
    }
    foreach netlist [list $design.v ${design}_power.v] {
      require_file $handoff_dir/$netlist
    }
    read_verilog $handoff_dir/$design.v
    link_design $design
    set ports [llength [get_ports *]]
    if {[llength [$master getMTerms]] != $ports + 2} {
      error "$design.lef has [llength [$master getMTerms]] pins, the netlist $ports ports and two supplies"
    }

    # parasitics of every loaded net
    # Dummy clock loads and unused macro outputs drive nothing and may stay without parasitics.
    require_file $spef
    read_spef $spef
    set block [ord::get_db_block]
    with_output_to_variable annotation {
      report_parasitic_annotation -report_unannotated
    }
    set missing 0
    foreach line [split [string trim $annotation] \n] {
      if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set partial 0
      } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        set partial 1
      } else {
        set name [string trim $line]
        set term [expr {[string first / $name] < 0 ? [$block findBTerm $name] : [$block findITerm $name]}]
        if {$term eq "NULL"} {
          error "unparsed line in the annotation report: $line"
        }
        set net [$term getNet]
        if {$partial || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
          incr missing
        }
      }
    }
    if {$missing} {
      error "$design.spef leaves $missing loaded nets without parasitics"
    }

    foreach mode {func shift capture mbist} {
      require_file $handoff_dir/${design}_$mode.sdc
      read_sdc $handoff_dir/${design}_$mode.sdc
    }

    # models with every port, input checks and clocked outputs
    foreach corner {slow typ fast} {
      set model $handoff_dir/${design}_$corner.lib
      require_file $model
      read_liberty $model
      foreach port [get_ports *] {
        if {![llength [get_lib_pins -quiet ${design}_$corner/$design/[get_full_name $port]]]} {
          error "${design}_$corner.lib has no pin [get_full_name $port]"
        }
      }
      set stream [open $model]
      set text [read $stream]
      close $stream
      foreach type {setup_rising hold_rising rising_edge} {
        if {![regexp "timing_type : \"?$type" $text]} {
          error "${design}_$corner.lib has no $type arc"
        }
      }
    }
    puts "HANDOFF PASS: $design.lef with $ports signal pins, two netlists, SPEF, four mode SDC files, slow, typical and fast models"
  }
}
