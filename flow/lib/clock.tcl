source flow/lib/feeds.tcl
repair_clock_inverters

proc new_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::created_buffers $name
  return $net
}

# a buffer ahead of some loads of one net, at the location given
proc buffer_ahead {iterms name master x y} {
  set net [new_buffer $name $master [[lindex $iterms 0] getNet] $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# repeaters along an L-shaped path, so that no wire of the branch is longer than the step
# Each repeater and the end buffer go on a placeable site, the path leg first that needs fewer of them. A point over a
# memory or a pin channel was legalized up to 30 um away, which left one memory's last stage at 104 um. Stages are
# aimed a tenth under the step for what legalization still moves.
proc feed {name master input from to {step_um ""}} {
  if {$step_um eq ""} {
    set step_um $::clock_feed_step
  }
  set reach [expr {int(0.9 * [dbu $step_um])}]
  set width [[[ord::get_db] findMaster $::clock_root_buffer] getWidth]
  set end [nearest_placeable {*}$to [[[ord::get_db] findMaster $master] getWidth]]
  set best ""
  foreach first {vertical horizontal} {
    if {[catch {feed_sites $from $end $first $reach $width} sites]} {
      continue
    }
    set length 0
    set previous $from
    foreach point [concat $sites [list $end]] {
      set length [expr {$length + [manhattan $previous $point]}]
      set previous $point
    }
    if {$best eq "" || [llength $sites] < [llength [lindex $best 0]] ||
        ([llength $sites] == [llength [lindex $best 0]] && $length < [lindex $best 1])} {
      set best [list $sites $length]
    }
  }
  if {$best eq ""} {
    error "clock: no placeable path for $name"
  }
  set index 0
  foreach point [lindex $best 0] {
    incr index
    set input [new_buffer ${name}_repeater_$index $::clock_root_buffer $input {*}$point]
    lappend ::feed_repeaters [list $input {*}$point]
  }
  return [new_buffer $name $master $input {*}$end]
}

# the clock input of a gate or a buffer
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# clock gates and region taps above a register, nearest first
proc gates_above {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    } elseif {[string match clock_tap_* [$inst getName]] && ![string match *_repeater_* [$inst getName]]} {
      lappend gates [$inst getName]
    }
    set net [[clock_input $inst] getNet]
  }
  return $gates
}

# late clock arrival at every register and memory clock pin below each gate, in ps
# A pin that the clock doesn't reach, such as a block's while it is off the tree, is left out.
proc gate_latencies {} {
  set latencies {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend latencies $arrival
    foreach gate [gates_above $iterm] {
      dict lappend ::gate_arrivals $gate $arrival
    }
  }
  return [lsort -real $latencies]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc iterm_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] == 0} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}


# memories off the tree
# The builder puts memories on a macro tree of their own, clocked apart from the registers and driven from buffers
# legalized 30 um from their pins. Their clock pins are taken off here and hung on the register tree below.
set block [ord::get_db_block]
placeable_rows
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $memory_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $memory_clock_pins [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    dict lappend memory_clocks [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [dict size $memory_clocks] memories taken off the tree"

# the level's own steps around the tree
if {[info exists clock_before_tree]} {
  foreach script $clock_before_tree {
    source $script
  }
}

# The builder stops on its balancing loads with two corners loaded (CTS-0118, no master for INVx6_ASAP7_75t_L), so
# the tree is built without them.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -dont_use_dummy_load {*}$clock_tree_options
set_propagated_clock [all_clocks]

# leaf buffers beside their registers
# The builder lays a tree's buffers by geometry and moves those that fall on a block to the nearest rows: at the
# top, leaf buffers in the band drove registers 120 um away in the channel between the lane rows. The global router
# routes a leaf net, one that drives no buffer, as a signal from M2, and took one such net 370 um round a lane on M2
# and M3 (434.8 ps on global-route parasitics), while nets above the leaves keep to the clock layers and cross the
# lanes on M7. A level that sets clock_leaf_reach moves each leaf buffer further than that from the centroid of its
# loads onto the load nearest that centroid, so that the long wire is the one above it.
if {[info exists clock_leaf_reach]} {
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [$master getType] ne "CORE"} {
        set leaf 0
        break
      }
      lappend loads [[$iterm getInst] getLocation]
    }
    if {!$leaf || [llength $loads] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / [llength $loads]}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= [dbu $clock_leaf_reach]} {
      continue
    }
    set nearest [lindex [lsort -real -index 0 [lmap point $loads {
      list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
    }]] 0]
    [$driver getInst] setLocation [lindex $nearest 1] [lindex $nearest 2]
    incr moved
    puts [format "clock: %s moved %.1f um to its %d loads" [[$driver getInst] getName] [microns $distance] \
      [llength $loads]]
  }
  puts "clock: $moved leaf buffers moved to their loads"
  estimate_parasitics -placement
}

# gates that clock one far gate
# A gate whose only load is another gate gets no tree of its own. One 106 um from the gate below it left 406 ps of
# slew there, and ICGx1 gates 30 um from theirs left 95 to 123 ps, so such wires get repeaters.
if {[info exists clock_gate_reach]} {
  set fed 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set from [[$driver getInst] getLocation]
    set to [[$load getInst] getLocation]
    set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= [dbu $clock_gate_reach]} {
      continue
    }
    set fed_net [feed gate_clock_$fed $clock_gate_repeater $net $from $to $clock_gate_reach]
    $load disconnect
    $load connect $fed_net
    incr fed
    puts [format "clock: %s fed from %s over %.1f um" [[$load getInst] getName] [[$driver getInst] getName] \
      [microns $distance]]
  }
  estimate_parasitics -placement
}

# gated branches raised toward the median
# The builder balances gated branches in steps of whole delay chains, which left some unit gates' registers 90 ps
# ahead of the rest. A buffer ahead of such a gate's clock pin moves its whole branch, outermost gates first.
set gate_arrivals {}
set latencies [gate_latencies]
set target [lindex $latencies [expr {[llength $latencies] / 2}]]
puts [format "clock: %d sinks from %.1f to %.1f ps, median %.1f ps" [llength $latencies] [lindex $latencies 0] \
  [lindex $latencies end] $target]
set depth_order {}
dict for {gate arrivals} $gate_arrivals {
  set inst [$block findInst $gate]
  lappend depth_order [list [llength [gates_above [clock_input $inst]]] $gate]
}
set inserted 0
foreach entry [lsort -integer -index 0 $depth_order] {
  set gate [lindex $entry 1]
  set inst [$block findInst $gate]
  for {set step 0} {$step < $clock_balance_limit} {incr step} {
    set gate_arrivals {}
    gate_latencies
    if {![dict exists $gate_arrivals $gate]} {
      break
    }
    set arrivals [dict get $gate_arrivals $gate]
    if {[mean $arrivals] > $target - $clock_balance_step / 2 || [tcl::mathfunc::max {*}$arrivals] > $target} {
      break
    }
    set clock_pin [get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins $clock_pin -location [list [microns $x] [microns $y]] \
      -buffer_name clock_balance_$inserted -net_name clock_balance_$inserted
    incr inserted
    estimate_parasitics -placement
    puts [format "clock: buffer ahead of %s, whose registers averaged %.1f ps" $gate [mean $arrivals]]
  }
}

set gate_arrivals {}
set latencies [gate_latencies]
puts [format "clock: %d balancing buffers, %d sinks from %.1f to %.1f ps" $inserted [llength $latencies] \
  [lindex $latencies 0] [lindex $latencies end]]

# A level that names clock_balance_script balances its registers there, ahead of the memories, so that their chains
# aim at the balanced median.
if {[info exists clock_balance_script]} {
  source $clock_balance_script
}

# memories hung on the tree by arrival
# A memory hung on the nearest leaf came 50 to 200 ps after the registers at the end of its repeater chain. Each
# pin now gets a chain of its own: a small buffer at a tap on the tree, repeaters every clock_feed_step and a
# BUFx12f at the pin. The tap is the point of the register tree, a leaf or a net above it, whose arrival plus the
# chain's delay comes nearest the registers' median, and the chain's delay is fitted to its length after each round.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match memory_clock_* [$inst getName]] ||
        ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

# the taps of one former memory net: each tree net with its arrival and the places of its pins
proc memory_taps {net_name} {
  set taps {}
  foreach net [tree_nets [$::block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [set arrival [iterm_arrival $driver]] eq ""} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [[$iterm getInst] getLocation]
    }
    lappend taps [list $net $arrival $points]
  }
  return $taps
}

proc remove_chain {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      odb::dbInst_destroy $inst
    }
  }
  foreach name $names {
    set net [$::block findNet ${name}_net]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
}

set gate_arrivals {}
set latencies [gate_latencies]
set memory_target [lindex $latencies [expr {[llength $latencies] / 2}]]
set chain_offset $clock_feed_offset
set chain_slope $clock_feed_slope
set memory_pins {}
dict for {name pins} $memory_clocks {
  set inst [$block findInst $name]
  foreach entry $pins {
    lassign $entry pin net_name
    set box [[$inst findITerm $pin] getBBox]
    dict set memory_pins $name/$pin [list $inst $pin $net_name [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set taps {}
set chains {}
set to_hang [dict keys $memory_pins]
for {set round 0} {$round < $clock_feed_rounds && [llength $to_hang] > 0} {incr round} {
  foreach key $to_hang {
    lassign [dict get $memory_pins $key] inst pin net_name pin_x pin_y
    if {[dict exists $chains $key]} {
      remove_chain [lindex [dict get $chains $key] 0]
    }
    if {![dict exists $taps $net_name]} {
      dict set taps $net_name [memory_taps $net_name]
    }
    set best ""
    set best_error 1e18
    foreach tap [dict get $taps $net_name] {
      lassign $tap net arrival points
      foreach point $points {
        set length [microns [expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)}]]
        if {$length > $clock_feed_reach} {
          continue
        }
        set error [expr {abs($arrival + $chain_offset + $chain_slope * $length - $memory_target)}]
        if {$error < $best_error - 1.0 || ($error < $best_error + 1.0 && $best ne "" && $length < [lindex $best 3])} {
          set best [list $net $arrival $point $length]
          set best_error [expr {min($error, $best_error)}]
        }
      }
    }
    lassign $best net arrival point length
    set chain_name memory_clock_[string map {/ _ \\ {} [ {} ] {} . _} $key]
    set ::created_buffers {}
    set tap_net [new_buffer ${chain_name}_tap $clock_balance_buffer $net {*}$point]
    set chain_net [feed $chain_name $memory_clock_buffer $tap_net $point [list $pin_x $pin_y]]
    [$inst findITerm $pin] connect $chain_net
    dict set chains $key [list $::created_buffers $arrival $length [$net getName]]
  }
  estimate_parasitics -placement

  # fit the chain's delay to its length, then take again every pin outside the tolerance
  set fits {}
  set to_hang {}
  foreach key [dict keys $chains] {
    lassign [dict get $chains $key] - tap_arrival length tap_name
    set arrival [iterm_arrival [[lindex [dict get $memory_pins $key] 0] findITerm [lindex [dict get $memory_pins $key] 1]]]
    lappend fits [list $length [expr {$arrival - $tap_arrival}]]
    puts [format "clock: round %d %s on %s, %.1f um, %.1f ps against %.1f ps" $round $key $tap_name $length \
      $arrival $memory_target]
    if {abs($arrival - $memory_target) > $clock_feed_tolerance} {
      lappend to_hang $key
    }
  }
  set count [llength $fits]
  set mean_length [expr {[tcl::mathop::+ {*}[lmap fit $fits {lindex $fit 0}]] / $count}]
  set mean_delay [expr {[tcl::mathop::+ {*}[lmap fit $fits {lindex $fit 1}]] / $count}]
  set spread [tcl::mathop::+ {*}[lmap fit $fits {expr {([lindex $fit 0] - $mean_length) ** 2}}]]
  if {$spread > 1.0} {
    set chain_slope [expr {[tcl::mathop::+ {*}[lmap fit $fits {expr {([lindex $fit 0] - $mean_length) * \
      ([lindex $fit 1] - $mean_delay)}}]] / $spread}]
    set chain_slope [expr {max(0.0, $chain_slope)}]
  }
  set chain_offset [expr {$mean_delay - $chain_slope * $mean_length}]
  puts [format "clock: chain delay %.1f ps + %.3f ps/um, %d pins outside %.0f ps" $chain_offset $chain_slope \
    [llength $to_hang] $clock_feed_tolerance]
}

# pins still early get buffers ahead of their pin buffer
set raised 0
foreach key [dict keys $chains] {
  lassign [dict get $memory_pins $key] inst pin
  set buffer [$block findInst [lindex [lindex [dict get $chains $key] 0] end]]
  lassign [$buffer getLocation] x y
  for {set step 0} {$step < $clock_balance_limit} {incr step} {
    if {[iterm_arrival [$inst findITerm $pin]] >= $memory_target - $clock_feed_tolerance} {
      break
    }
    buffer_ahead [list [$buffer findITerm A]] memory_balance_$raised $clock_balance_buffer $x $y
    incr raised
    estimate_parasitics -placement
  }
}
set arrivals [lmap key [dict keys $chains] {
  lassign [dict get $memory_pins $key] inst pin
  iterm_arrival [$inst findITerm $pin]
}]
puts [format "clock: %d memory pins from %.1f to %.1f ps with %d balancing buffers, registers' median %.1f ps" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $raised $memory_target]

# chains legalized, then held to the step
detailed_placement -max_displacement $clock_displacement
check_feed_stages memory_* $clock_feed_step
global_connect

if {[info exists clock_after_tree]} {
  source $clock_after_tree
}
