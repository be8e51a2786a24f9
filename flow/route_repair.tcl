source flow/common.tcl
set input $::env(REPAIR_INPUT)
set stage $::env(REPAIR_STAGE)
load_stage $input
set block [ord::get_db_block]

proc read_violations {report} {
  set boxes {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [um $x1] [um $y1] [um $x2] [um $y2]]
    }
  }
  close $file
  return $boxes
}

# The last pass's router can leave a violation that its repair iterations give up on: in run r30
# it ran the scan-enable net of the ratio unit's flops on Metal4 through a VDD via stack under a
# TopMetal1 stripe, in the fifth pass of the last round and again in the sixth. Each round takes
# the wires off every signal net that passes near a violation, in a window that doubles each
# round, and routes them again from new guides.
set violations [read_violations $build_dir/${input}_drc.rpt]
puts "$stage: [llength $violations] router violations in $input"
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set margin 3.0
set round 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
while {[llength $violations] > 0} {
  if {$round == 3} {
    error "$stage: [llength $violations] router violations left after $round rounds, see $build_dir/${stage}_drc.rpt"
  }
  global_route -start_incremental
  set reach [um $margin]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    set near 0
    while {!$near && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        foreach violation $violations {
          lassign $violation x1 y1 x2 y2
          if {[$shape xMin] <= $x2 + $reach && [$shape xMax] >= $x1 - $reach && [$shape yMin] <= $y2 + $reach && [$shape yMax] >= $y1 - $reach} {
            set near 1
            break
          }
        }
        if {$near} break
      }
    }
    if {$near} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set term [lindex [$net getITerms] 0]
    if {$term ne ""} {
      $term disconnect
      $term connect $net
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "$stage: round $round, [dict size $nets] nets within $margin um of a violation routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter $route_passes -verbose 1
  for {set pass 0} {$pass < $antenna_rounds} {incr pass} {
    if {[check_antennas] == 0} break
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 30 -allow_congestion
    global_connect
    detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter $antenna_route_passes -verbose 1
  }
  set violations [read_violations $build_dir/${stage}_drc.rpt]
  incr round
  set margin [expr {2 * $margin}]
}
if {$round == 0} {
  file copy -force $build_dir/${input}_drc.rpt $build_dir/${stage}_drc.rpt
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$stage: $unrouted nets without wires after the router"
}
puts "$stage: no router violations after $round rounds"
check_antennas -report_file $build_dir/${stage}_antenna.rpt
global_connect
save_stage $stage
