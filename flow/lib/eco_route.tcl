# The ECO's detailed route, in a session of its own after flow/lib/eco.tcl: the clock nets keep their wires as
# special nets, then the antenna check, the figures and the round's stage.
source flow/lib/common.tcl
source flow/lib/report.tcl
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
open_stage ${eco_to}_grt $corners
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# each clock net's wire off the net, its segments and vias as special wires, the net special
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
          error "eco route: a via of clock net [$net getName] has no master"
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        set layer [$shape getTechLayer]
        # A segment under the net's non-default rule (not a TAPER piece at a pin) stands wider by the rule's extra
        # spacing, so that new wires keep the rule's spacing from it as in the base.
        set extra 0
        if {$path_rule ne "NULL" && $path_rule ne "" && $rule ne "NULL" &&
            [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
          incr widened [expr {$extra > 0}]
        }
        odb::dbSBox_create $swire $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
          [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}] NONE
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
puts "eco route: [llength $held] clock nets held as special wires ($boxes shapes, $widened of them widened by their rule's extra spacing)"

# a pin that the router still finds no access to has its net routed again, in a new run of the router
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -no_pin_access -output_drc $out/${eco_to}_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= $eco_route_attempts || [llength $pins] == 0} {
    error "eco route: detailed route failed in attempt $attempt: $message"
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
      error "eco route: attempt $attempt stopped at $pin, an instance that the database does not hold"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net isSpecial]} {
      error "eco route: attempt $attempt stopped at $pin on held net [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: attempt $attempt stopped at $pin, net [$net getName] routed again"
  }
}

# the wires back on their nets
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
  error "eco route: the router wrote wires on $written held clock nets"
}
puts "eco route: [llength $held] clock nets have their wires back"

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
