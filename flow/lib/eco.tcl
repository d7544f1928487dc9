source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_names.tcl
source flow/$design/layout.tcl
source flow/$design/route_eco.tcl
# A round reads a routed stage and its extraction and saves the next: the closure's stage reads route and saves eco.
# A level's ECO may run a second round on the first round's routes and their extraction, with the settings that
# eco_round_settings gives for that round.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {[info exists eco_round_settings] && [dict exists $eco_round_settings $eco_round]} {
  dict for {name value} [dict get $eco_round_settings $eco_round] {
    set $name $value
    puts "eco: round $eco_round sets $name to $value"
  }
}
set corners {slow fast}
open_stage $eco_from $corners
rename_instance_nets
set block [ord::get_db_block]

# a level whose ECO is off goes to the final stage as routed
if {!$eco_repair} {
  puts "eco: repair is off for $design"
  save_stage $eco_to
  exit
}

set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}
corner_figures "eco before repair" $corners
report_check_types -max_slew -max_capacitance -violators -max_count 40

# A level with eco_slew_swap first gives the driver of each net over the transition limit, less the repair's margin,
# its SLVT twin, which has the same footprint and pins, so that no wire moves and no cell is placed; only the nets
# that stay over take buffers and larger cells from repair_design below. The swaps are counted apart from the
# resized cells.
set slew_swaps 0
if {[info exists eco_slew_swap] && $eco_slew_swap} {
  set channel [open constraints/${design}_func.sdc]
  set sdc [read $channel]
  close $channel
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc -> limit]} {
    error "eco: no transition limit on the design in constraints/${design}_func.sdc"
  }
  set_max_transition [expr {$limit * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
  for {set round 1} {$round <= 3} {incr round} {
    set report $out/${eco_to}_slew_swap_$round.txt
    report_check_types -max_slew -violators -max_count 100000 > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set over 0
    set swapped 0
    set drivers [dict create]
    foreach line $lines {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
        continue
      }
      incr over
      # the report prints names as they are, and brackets in a pattern would select characters
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [list [get_cells -of_objects $driver] $driver]
    }
    dict for {name entry} $drivers {
      lassign $entry cell driver
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      # the clock tree is frozen, and a register's own timing is left as it is
      set net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
      if {[$net getSigType] eq "CLOCK" || [[$inst getMaster] isSequential] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
        continue
      }
      if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
        continue
      }
      replace_cell $cell ${base}_ASAP7_75t_SL
      incr swapped
      incr slew_swaps
    }
    puts "eco: slew swap round $round, $over pins over [format %.1f [expr {$limit * (1.0 - $eco_slew_margin / 100.0)}]] ps, [dict size $drivers] drivers, $swapped swapped to SLVT"
    if {$swapped == 0} {
      break
    }
  }
  set_max_transition $limit [current_design]
  corner_figures "eco after slew swaps" $corners
}

# every signal net's pins, with the master and place of each instance
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

set nets_before [signal_nets]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The router reroutes only the nets that the incremental global route marks, so the session starts it before any edit.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -start_incremental

# slew and capacitance, then setup and hold, each aimed inside the limit since new wires are estimated
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

# Unchanged cells are locked while the new and resized ones are legalized, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new and resized cells are legalized off the clock nets' M2 wires and their V1 and V2 vias, by placement
# blockages that are taken away again after legalization. On the lane's second round the router routed again 11 kept
# clock nets, three of them where new BUFx12f buffers had been legalized under their wires (runs/eco_revision.rst).
set keepouts {}
if {[info exists eco_clock_keepout] && $eco_clock_keepout} {
  set path_itr [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $wire_path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [lsearch -exact {M1 M2} [[$via getBottomLayer] getName]] < 0} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
          continue
        }
        set box [$shape getBox]
        lappend keepouts [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts "eco: [llength $keepouts] placement blockages over the clock nets' M2 wires and V1 and V2 vias"
}
detailed_placement -max_displacement $repair_displacement
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed, $slew_swaps swapped to SLVT for transition"

# nets whose pins changed lose their wires
set changed {}
set nets_after [signal_nets]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
  }
}

# A level with eco_full_route routes every signal net again from its global route (below), so no neighbours are
# picked here.
set full_route [expr {[info exists eco_full_route] && $eco_full_route}]
if {$full_route} {
  set eco_neighbour_reach -1
}

# The router found no access point at scan pins of flops beside new cells (DRT-1231), on nets that kept their wires.
# The nets of every cell in the same row within eco_neighbour_reach of a new or resized cell are routed again too.
set rows {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set reach [dbu $eco_neighbour_reach]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {$eco_neighbour_reach < 0} {
    break
  }
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right other
    if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach || $other eq $inst} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        lappend changed [$net getName]
      }
    }
  }
}
set changed [lsort -unique $changed]
set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: clock net $name changed its pins, and the clock tree is frozen"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: [llength $changed] nets changed or beside a changed cell, $unrouted of them lose their wires"
global_route -end_incremental -congestion_report_file $out/${eco_to}_congestion.rpt -allow_congestion

# The router finds its access points again at the start of each run. With the kept wires in place it found none at
# scan pins of untouched flops and stopped (DRT-1231); a pass over the lane took as long with kept wires as without.
# With eco_full_route, every signal net loses its wires and is routed again from its global route, so the access
# points are found as in the first route. Clock nets keep theirs, since the clock tree is frozen with its routes.
if {$full_route} {
  set unrouted 0
  set clock_wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "SIGNAL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    } elseif {[$net getSigType] eq "CLOCK"} {
      incr clock_wires
    }
  }
  puts "eco: full route, $unrouted signal nets lose their wires, $clock_wires clock nets keep theirs"
}

# The clock nets keep their wires through the detailed route as special nets. The router reads a special net's
# special wires as fixed shapes and routes none of it, so each clock net's wire is taken off the net for the route,
# its segments and vias stand in as special wires, and the wire goes back after the route. Earlier ways kept the
# wires as ordinary nets, with their guides cleared and non-default rules lifted: the router still routed some of
# them again and patched others (runs/eco_revision.rst). The router stops in its last step when pin access runs with
# special clock nets in the same session, so the access points are found here, on every net as it is, and the route
# runs in a session of its own (flow/lib/eco_route.tcl) from the stage ${eco_to}_grt.
pin_access
save_stage ${eco_to}_grt
set child_env [list DESIGN=$design ECO_FROM=$eco_from ECO_TO=$eco_to ECO_ROUND=$eco_round]
puts "eco: access points found, the detailed route runs in a session of its own"
exec env {*}$child_env openroad -exit -no_init -threads [ord::thread_count] flow/lib/eco_route.tcl >@ stdout 2>@ stderr
exit
