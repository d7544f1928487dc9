# One step of the held route (flow/lib/held_route.tcl) in a session of its own, set by the environment:
# HELD_ROUTE_STEP route: the database HELD_ROUTE_IN, the markers of HELD_ROUTE_MARKERS applied if it names a file,
# routed with the clock nets held, saved to HELD_ROUTE_OUT. A route round markers stops at the cleanup's router
# round: where a blockage covers a pin's access via, a short against it can stand to the last round, and goes with
# the blockage, so the check after the route judges;
# HELD_ROUTE_STEP check: the router's rule check of HELD_ROUTE_IN, its markers between clock and signal nets written
# to HELD_ROUTE_OUT, one a line.
source flow/lib/held_route.tcl
read_db $::env(HELD_ROUTE_IN)
set block [ord::get_db_block]
set step $::env(HELD_ROUTE_STEP)
set out $::env(HELD_ROUTE_OUT)
if {$step eq "route"} {
  set_routing_layers -signal $::env(HELD_ROUTE_SIGNAL_LAYERS) -clock $::env(HELD_ROUTE_CLOCK_LAYERS)
  set blockages {}
  set end_iteration $::env(HELD_ROUTE_END_ITERATION)
  if {$::env(HELD_ROUTE_MARKERS) ne ""} {
    set end_iteration $::env(HELD_ROUTE_CLEANUP_END_ITERATION)
    set channel [open $::env(HELD_ROUTE_MARKERS)]
    set markers [split [string trim [read $channel]] "\n"]
    close $channel
    set blockages [held_route_apply $block $markers $::env(HELD_ROUTE_REACH_SPACINGS)]
  }
  set held [held_route_hold $block $::env(HELD_ROUTE_WIDEN_ABOVE)]
  held_route_route $block [file rootname $out]_drc.rpt $end_iteration $::env(HELD_ROUTE_ATTEMPTS)
  held_route_release $held
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  write_db $out.part
  file rename -force $out.part $out
} elseif {$step eq "check"} {
  set report [file rootname $out].rpt
  file delete $report
  drt::check_drc -output_file $report
  set accepted {}
  set counts [dict create]
  foreach marker [held_route_read_markers $report [$block getDbUnitsPerMicron]] {
    if {[held_route_clock_marker $block $marker]} {
      lappend accepted $marker
      dict incr counts "[lindex $marker 0] [lindex $marker 1]"
    }
  }
  set channel [open $out.part w]
  foreach marker $accepted {
    puts $channel $marker
  }
  close $channel
  file rename -force $out.part $out
  set summary [join [lmap {key count} $counts {string cat "$key $count"}] ", "]
  puts "held route: check of [file tail $::env(HELD_ROUTE_IN)], [llength $accepted] markers between clock and signal\
    nets[expr {$summary eq "" ? "" : " ($summary)"}]"
} else {
  error "held route: unknown step $step"
}
