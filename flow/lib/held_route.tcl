# The held route of an ECO: the clock nets keep their wires through the detailed route as special nets, and the
# signal nets that the rule check then finds against a clock wire are routed again round blockages.
#
# The router reads a special net's special wires as fixed shapes and routes none of it, so each clock net's wire is
# taken off the net for the route, its segments and vias stand in as special wires, and the wire goes back after the
# route. It keeps the plain spacing from such shapes, but not the corner spacing and line-end rules, which it applies
# between two routed nets; the rule check with every wire back on its net finds those. Each route and each check runs
# in an OpenROAD session of its own (flow/lib/held_route_step.tcl) on a saved database: in the session of a detailed
# route, the rule check and a second route read the router's own copy of the design, not the database, and the check
# found nothing there that a new session found.

# Each clock net's wire off the net, its segments and vias as special wires, the net special. A segment under the
# net's non-default rule (not a TAPER piece at a pin) on a layer above widen_above stands wider on its long sides by
# the rule's extra spacing, so that new wires alongside keep the rule's spacing from it as in the base; its ends stay,
# so that it covers no more of the pins' access than the wire. Returns the held nets, each with its special wire and
# its wire.
proc held_route_hold {block widen_above} {
  set widen_level [[[[ord::get_db] getTech] findLayer $widen_above] getRoutingLevel]
  set path_itr [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  set boxes 0
  set widened 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    $path_itr begin $wire
    while {[$path_itr getNextPath $wire_path]} {
      set path_rule [$wire_path cget -rule]
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL"} {
            error "held route: a via of clock net [$net getName] has no master"
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          set layer [$shape getTechLayer]
          set x_extra 0
          set y_extra 0
          if {$path_rule ne "NULL" && $path_rule ne "" && $rule ne "NULL" &&
              [$layer getRoutingLevel] > $widen_level && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
            set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
            if {[$box dx] > [$box dy]} {
              set y_extra $extra
            } elseif {[$box dy] > [$box dx]} {
              set x_extra $extra
            }
            incr widened [expr {$x_extra + $y_extra > 0}]
          }
          odb::dbSBox_create $swire $layer [expr {[$box xMin] - $x_extra}] [expr {[$box yMin] - $y_extra}] \
            [expr {[$box xMax] + $x_extra}] [expr {[$box yMax] + $y_extra}] NONE
        }
        incr boxes
      }
    }
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    $net clearGuides
    lappend held [list $net $swire $wire]
  }
  puts "held route: [llength $held] clock nets held as special wires ($boxes shapes, $widened of them widened by\
    their rule's extra spacing)"
  return $held
}

# The wires back on their nets; an error if the router wrote a wire on a held net.
proc held_route_release {held} {
  set written 0
  foreach entry $held {
    lassign $entry net swire wire
    odb::dbSWire_destroy $swire
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr written
    }
    $wire attach $net
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
  }
  if {$written > 0} {
    error "held route: the router wrote wires on $written held clock nets"
  }
  puts "held route: [llength $held] clock nets have their wires back"
}

# The detailed route with the access points found earlier. A pin that the router still finds no access to
# (DRT-1231) has its net routed again, in a new run of the router, up to attempts runs.
proc held_route_route {block drc_report end_iteration attempts} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -no_pin_access -output_drc $drc_report -droute_end_iter $end_iteration \
      -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= $attempts || [llength $pins] == 0} {
      error "held route: detailed route failed in attempt $attempt: $message"
    }
    foreach {- pin} $pins {
      # The router prints the database's name, whose brackets the database may keep escaped or not.
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set pin [string map {\\ {}} $pin]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      }
      if {$inst eq "NULL"} {
        error "held route: attempt $attempt stopped at $pin, an instance that the database does not hold"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net isSpecial]} {
        error "held route: attempt $attempt stopped at $pin on held net [$net getName]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "held route: attempt $attempt stopped at $pin, net [$net getName] routed again"
    }
  }
}

# The markers of a report of the router's rule check, each a list of the rule, the layer, the box in database units
# and the names of the nets it names. A line that is not read is an error.
proc held_route_read_markers {report dbu} {
  if {![file exists $report]} {
    error "held route: no report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set rule ""
  set nets {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $line -> rule]} {
      set nets {}
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
        $line -> x1 y1 x2 y2 layer]} {
      if {$rule eq ""} {
        error "held route: a box without a rule in $report: $line"
      }
      lappend markers [list $rule $layer [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] $nets]
      set rule ""
    } elseif {![regexp {^(congestion information|comment|type):} $line]} {
      error "held route: unread line in $report: $line"
    }
  }
  if {$rule ne ""} {
    error "held route: rule $rule without a box in $report"
  }
  return $markers
}

# A net that the rule check names. It prints the database's name, whose brackets the database may keep escaped or not.
proc held_route_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "held route: the rule check names net $name, which the database does not hold"
  }
  return $net
}

# A marker between a clock net and a signal net, which the router did not see while the clock net was held.
proc held_route_clock_marker {block marker} {
  set clock 0
  set signal 0
  foreach name [lindex $marker 3] {
    set net [held_route_net $block $name]
    switch -- [$net getSigType] {
      CLOCK {incr clock}
      SIGNAL {incr signal}
    }
  }
  return [expr {$clock > 0 && $signal > 0}]
}

# Each signal net of the markers loses its wires, and a routing blockage covers each marker's box on its layer,
# reaching the layer's spacing times reach_spacings beyond it, so that the net's new route keeps clear of the corner
# or line end that the marker names. Returns the blockages, to be destroyed after the route.
proc held_route_apply {block markers reach_spacings} {
  set tech [[ord::get_db] getTech]
  set blockages {}
  set rerouted [dict create]
  foreach marker $markers {
    lassign $marker rule layer_name box names
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "held route: the rule check names layer $layer_name, which the technology does not hold"
    }
    lassign $box x1 y1 x2 y2
    set reach [expr {round($reach_spacings * [$layer getSpacing])}]
    lappend blockages [odb::dbObstruction_create $block $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
      [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    foreach name $names {
      set net [held_route_net $block $name]
      if {[$net getSigType] eq "SIGNAL" && ![dict exists $rerouted $name]} {
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "held route: [dict size $rerouted] signal nets lose their wires, [llength $blockages] blockages"
  return $blockages
}

# One step in a session of its own: route (the markers of a file applied first, if it names one) or check.
# settings: a dict of widen_above, end_iteration, cleanup_end_iteration, attempts, reach_spacings, signal_layers,
# clock_layers, threads.
proc held_route_session {step in out settings {markers ""}} {
  set log [file rootname $out].log
  set environment [list HELD_ROUTE_STEP=$step HELD_ROUTE_IN=$in HELD_ROUTE_OUT=$out HELD_ROUTE_MARKERS=$markers]
  dict for {name value} $settings {
    lappend environment HELD_ROUTE_[string toupper $name]=$value
  }
  if {[catch {exec env {*}$environment openroad -exit -no_init -threads [dict get $settings threads] \
      flow/lib/held_route_step.tcl > $log 2>@ stderr} message]} {
    error "held route: the $step step on $in failed, see $log: $message"
  }
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[string match "held route: *" $line]} {
      puts $line
    }
  }
  close $channel
  if {![file exists $out]} {
    error "held route: the $step step wrote no $out, see $log"
  }
}

# The cleanup of a routed database: the rule check, and while it finds markers between clock and signal nets, up to
# cleanup_rounds routes round them, each checked again. Markers on the check's own tile edges may be false, so the
# cleanup also stops when none is left off those edges and the count on them has not fallen since the last check. The
# last database is copied to out. Returns the number of markers left off and on the tile edges, which
# ${prefix}_markers.rpt lists.
proc held_route_cleanup {routed out prefix cleanup_rounds settings} {
  set current $routed
  set last_edges -1
  for {set round 1} {1} {incr round} {
    set markers ${prefix}_markers_$round.txt
    held_route_session check $current $markers $settings
    set channel [open $markers.counts]
    lassign [read $channel] inside edges
    close $channel
    if {$inside + $edges == 0 || $round > $cleanup_rounds ||
        ($inside == 0 && $last_edges >= 0 && $edges >= $last_edges)} {
      break
    }
    set last_edges $edges
    held_route_session route $current ${prefix}_cleanup_$round.odb $settings $markers
    set current ${prefix}_cleanup_$round.odb
  }
  file copy -force $markers ${prefix}_markers.rpt
  file copy -force $current $out
  return [list $inside $edges]
}
