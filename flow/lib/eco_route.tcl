# The ECO's detailed route, in a session of its own after flow/lib/eco.tcl: the clock nets keep their wires as
# special nets, then the antenna check, the figures and the round's stage.
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/held_route.tcl
source flow/$design/layout.tcl
source flow/$design/route_eco.tcl
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
set eco_round $::env(ECO_ROUND)
if {[info exists eco_round_settings] && [dict exists $eco_round_settings $eco_round]} {
  dict for {name value} [dict get $eco_round_settings $eco_round] {
    set $name $value
  }
}
set corners {slow fast}

# The clock nets held as special nets through the route, then the rule check with every wire back and signal nets
# beside a clock wire routed again where it finds a marker between them, each route and check in a session of its
# own (flow/lib/held_route.tcl). Rule segments are widened on the layers above eco_held_widen_above; a round whose
# routes the next round routes again sets eco_held_cleanup_rounds to 0.
foreach {name value} [list eco_held_widen_above $min_layer eco_held_end_iteration $route_end_iteration \
    eco_held_cleanup_rounds 3 eco_held_cleanup_end_iteration 8 eco_held_reach_spacings 2] {
  if {![info exists $name]} {
    set $name $value
  }
}
set settings [dict create widen_above $eco_held_widen_above end_iteration $eco_held_end_iteration \
  cleanup_end_iteration $eco_held_cleanup_end_iteration attempts $eco_route_attempts \
  reach_spacings $eco_held_reach_spacings signal_layers $min_layer-$max_layer clock_layers $clock_min_layer-$max_layer \
  threads [ord::thread_count]]
held_route_session route $out/${eco_to}_grt.odb $out/${eco_to}_routed.odb $settings
set left [held_route_cleanup $out/${eco_to}_routed.odb $out/${eco_to}_held.odb $out/${eco_to}_held \
  $eco_held_cleanup_rounds $settings]
puts "eco route: [lindex $left 0] markers between clock and signal nets left, and [lindex $left 1] on the check's tile\
  edges ($out/${eco_to}_held_markers.rpt)"
open_stage ${eco_to}_held $corners
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set antenna_nets [check_antennas -report_file $out/${eco_to}_antennas.rpt]
puts "eco: $antenna_nets nets break antenna rules"
global_connect

# figures on the extraction for unchanged nets and on estimates for the rest
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}
corner_figures "eco after repair" $corners
report_check_types -max_slew -max_capacitance -violators -max_count 40
save_stage $eco_to
