source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$design/layout.tcl
set corners {slow fast}
open_stage cts $corners
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_wire_rc -clock -layer $clock_wire_layer

# The global router takes away the layer above a block's highest obstruction wherever that layer is the top
# routing layer. A level that routes over blocks names the layer above its own top layer in grt_layer_above:
# the router then sees it, with no capacity, so that nothing is routed on it.
if {[info exists grt_layer_above]} {
  set_routing_layers -signal $min_layer-$grt_layer_above -clock $clock_min_layer-$grt_layer_above
  set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
  set_global_routing_layer_adjustment $grt_layer_above 1.0
} else {
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
}
pin_access
# Overflow that remains goes on to the detailed router and is counted there, rather than stopping the stage. A level
# may stop the rounds of overflow removal early, since at the top they took 45 minutes and sent some nets round
# detours of nanoseconds.
set congestion_iterations [expr {[info exists grt_congestion_iterations] ? $grt_congestion_iterations : 50}]
global_route -congestion_report_file $out/grt_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
corner_figures "grt before repair" $corners

# repair on global-route parasitics, rerouting what moved; routed wires add slew, hence the margin
# A level that sets grt_repair to 0 goes to detailed routing with the tree stage's repair alone; one that sets it
# to timing repairs setup and hold on these parasitics but leaves slew and load to the earlier stages.
if {![info exists grt_repair]} {
  set grt_repair 1
}
if {$grt_repair eq "timing"} {
  # Legalising a round's new and resized cells with the rest free moved unchanged cells by up to 36 um in the
  # crowded west column of the top: a buffer with 16 loads in the transform went 21 um from them, and setup went
  # from +2.3 ps after the repair to -274.4 ps after the legalisation. Cells that a round leaves unchanged are
  # therefore locked while its new and resized cells are legalised, and rounds go on until setup and hold meet at
  # both corners or grt_timing_rounds have run.
  set timing_rounds [expr {[info exists grt_timing_rounds] ? $grt_timing_rounds : 1}]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $timing_rounds} {incr round} {
    set masters_before [dict create]
    foreach inst [$block getInsts] {
      dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    global_route -start_incremental
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
          [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      } else {
        incr changed
      }
    }
    puts "grt: timing round $round legalises $changed new or resized cells, [llength $locked] held"
    detailed_placement -max_displacement $repair_displacement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt -allow_congestion
    estimate_parasitics -global_routing
    corner_figures "grt after timing repair $round" $corners
    set worst_setup [sta::worst_slack_scene [sta::find_scene [lindex $corners 0]] max]
    set worst_hold [expr {min([sta::worst_slack_scene [sta::find_scene [lindex $corners 0]] min],
      [sta::worst_slack_scene [sta::find_scene [lindex $corners end]] min])}]
    if {$worst_setup >= 0 && $worst_hold >= 0} {
      puts "grt: setup and hold met after timing round $round"
      break
    }
  }
} elseif {$grt_repair} {
  repair_design -slew_margin $repair_slew_margin
  global_route -start_incremental
  detailed_placement -max_displacement $repair_displacement
  global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt -allow_congestion

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  global_route -start_incremental
  detailed_placement -max_displacement $repair_displacement
  global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt -allow_congestion

  # Legalising the repair's buffers and routing them again put slew misses back that no repair saw (on the lane,
  # 1 pin over 150 ps after repair_design and 47 after the incremental route), so the repair runs again on the new
  # routes until a round adds no cell.
  set rounds [expr {[info exists grt_repair_rounds] ? $grt_repair_rounds : 0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    corner_figures "grt round $round" $corners
    report_check_types -max_slew -violators -max_count 10
    set cells [llength [[ord::get_db_block] getInsts]]
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
    detailed_placement -max_displacement $repair_displacement
    global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt -allow_congestion
    puts "grt: round $round added $added cells"
    if {$added == 0} {
      break
    }
  }
}
check_placement -verbose

# antennas by the technology LEF's rules
set antenna_nets [check_antennas -report_file $out/grt_antennas.rpt]
puts "grt: $antenna_nets nets break antenna rules"
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $out/grt_antennas.rpt
}
global_connect

estimate_parasitics -global_routing
stage_report grt $corners
save_stage grt
