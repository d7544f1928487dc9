# One step of the held route (flow/lib/held_route.tcl) in a session of its own, set by the environment:
# HELD_ROUTE_STEP route: the database HELD_ROUTE_IN, the markers of HELD_ROUTE_MARKERS applied if it names a file,
# routed with the clock nets held, saved to HELD_ROUTE_OUT. A route round markers stops at the cleanup's router
# round: where a blockage covers a pin's access via, a short against it can stand to the last round, and goes with
# the blockage, so the check after the route judges;
# HELD_ROUTE_STEP check: the router's rule check of HELD_ROUTE_IN, its markers between clock and signal nets written
# to HELD_ROUTE_OUT, one a line, and their count off and on the check's tile edges to HELD_ROUTE_OUT.counts.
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
  # The check over the whole lane took 38 GB and was stopped by the kernel, so it runs in windows of 40 um, each read
  # 2 um wider than itself, and keeps the markers whose middle lies in the window. A bare check also reports false
  # markers on the lines where its own tiles meet, which lie on multiples of seven global-routing cells from the
  # origin (3.99 um on both levels): on the base lane, signed off with no routing violation, every one of its 504
  # markers lay on such a line, 4 of them between a clock and a signal net. Markers on those lines are counted apart;
  # they are routed again too, and the cleanup stops once their count no longer falls (flow/lib/held_route.tcl).
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set tile [expr {7 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
  set band [expr {round(0.04 * $dbu)}]
  set step [expr {40 * $dbu}]
  set margin [expr {2 * $dbu}]
  set accepted {}
  set counts [dict create]
  set on_edges 0
  set window 0
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
      set report [file rootname $out]_$window.rpt
      file delete $report
      drt::check_drc -box [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $step + $margin}] \
        [expr {$y + $step + $margin}]] -output_file $report
      foreach marker [held_route_read_markers $report $dbu] {
        lassign [lindex $marker 2] x1 y1 x2 y2
        if {($x1 + $x2) / 2 < $x || ($x1 + $x2) / 2 >= $x + $step || ($y1 + $y2) / 2 < $y ||
            ($y1 + $y2) / 2 >= $y + $step || ![held_route_clock_marker $block $marker]} {
          continue
        }
        set edge 0
        foreach {low high} [list $x1 $x2 $y1 $y2] {
          set line [expr {round(double($low) / $tile) * $tile}]
          if {($line >= $low - $band && $line <= $high + $band) ||
              ([set line [expr {$line + $tile}]] >= $low - $band && $line <= $high + $band)} {
            set edge 1
          }
        }
        if {$edge} {
          incr on_edges
        }
        lappend accepted $marker
        dict incr counts "[lindex $marker 0] [lindex $marker 1]"
      }
      incr window
    }
  }
  set channel [open $out.part w]
  foreach marker $accepted {
    puts $channel $marker
  }
  close $channel
  set channel [open $out.counts w]
  puts $channel "[expr {[llength $accepted] - $on_edges}] $on_edges"
  close $channel
  file rename -force $out.part $out
  set summary [join [lmap {key count} $counts {string cat "$key $count"}] ", "]
  puts "held route: check of [file tail $::env(HELD_ROUTE_IN)] in $window windows, [llength $accepted] markers between\
    clock and signal nets[expr {$summary eq "" ? "" : " ($summary)"}], $on_edges of them on the check's tile edges"
} else {
  error "held route: unknown step $step"
}
