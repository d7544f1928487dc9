repair_clock_inverters

# memories off the tree
# The builder puts memories on a macro tree of their own, clocked apart from the registers and driven from buffers
# legalized 30 um from their pins. Their clock pins are taken off here and hung on the register tree below.
set block [ord::get_db_block]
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
  source $clock_before_tree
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

proc new_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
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

# repeaters along an L-shaped path, vertical first, so that no wire of the branch is longer than the step
proc feed {name master input from to {step_um ""}} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$step_um eq ""} {
    set step_um $::clock_feed_step
  }
  set step [dbu $step_um]
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int(ceil(double($length) / $step))}]
  for {set index 1} {$index < $count} {incr index} {
    set distance [expr {$index * $step}]
    if {$distance <= abs($y1 - $y0)} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    } else {
      set rest [expr {$distance - abs($y1 - $y0)}]
      set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
    }
    set input [new_buffer ${name}_repeater_$index $::clock_root_buffer $input {*}$point]
    lappend ::feed_repeaters [list $input {*}$point]
  }
  return [new_buffer $name $master $input $x1 $y1]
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

# nets below a net that clock registers directly
# A net that feeds only gates or buffers sits high in the tree, and a memory hung on it loaded it with up to
# 164 um of wire and left 400 ps of slew at the gates.
proc leaf_buffers {net} {
  set leaves {}
  set below {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && ![string match memory_clock_* [[$iterm getInst] getName]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend below [$output getNet]
      }
    } elseif {[$master getType] eq "CORE" && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  foreach child $below {
    lappend leaves {*}[leaf_buffers $child]
  }
  return $leaves
}

# each memory clock pin gets a buffer of its own, fed from the nearest point under its former driver: a leaf net that
# clocks registers, or a repeater already laid for another pin, with a few branches each
# A pin loads 25 fF and lies in a channel without rows, so the buffer is put on the pin and legalized to the nearest
# row. One BUFx8 for both pins of a memory left 116 ps at the pins, over the 80 ps limit of clock paths. All 20 of the
# lane's pins hung on its one leaf left 176 ps at their first repeaters.
set pins_to_hang {}
set feed_points {}
dict for {name pins} $memory_clocks {
  set inst [$block findInst $name]
  foreach entry $pins {
    lassign $entry pin net_name
    set pin_box [[$inst findITerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![dict exists $feed_points $net_name]} {
      set points {}
      foreach leaf [leaf_buffers [$block findNet $net_name]] {
        lappend points [list $leaf {*}[[[$leaf getFirstOutput] getInst] getLocation] 0]
      }
      dict set feed_points $net_name $points
    }
    set nearest_distance 1e18
    foreach point [dict get $feed_points $net_name] {
      set distance [expr {abs([lindex $point 1] - $pin_x) + abs([lindex $point 2] - $pin_y)}]
      set nearest_distance [expr {min($nearest_distance, $distance)}]
    }
    lappend pins_to_hang [list $nearest_distance $name $pin $net_name $pin_x $pin_y]
  }
}

set hung 0
foreach entry [lsort -real -index 0 $pins_to_hang] {
  lassign $entry - name pin net_name pin_x pin_y
  set points [dict get $feed_points $net_name]
  set nearest -1
  foreach limit [list $clock_feed_branches 1e9] {
    set nearest_distance 1e18
    foreach point $points index [lsearch -all $points *] {
      lassign $point - x y branches
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$branches < $limit && $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    if {$nearest >= 0} {
      break
    }
  }
  lassign [lindex $points $nearest] source x y branches
  lset points $nearest 3 [expr {$branches + 1}]
  set ::feed_repeaters {}
  set net [feed memory_clock_$hung $memory_clock_buffer $source [list $x $y] [list $pin_x $pin_y]]
  foreach repeater $::feed_repeaters {
    lappend points [list {*}$repeater 1]
  }
  dict set feed_points $net_name $points
  [[$block findInst $name] findITerm $pin] connect $net
  incr hung
  puts [format "clock: %s/%s on %s, %.1f um away" $name $pin [$source getName] [microns $nearest_distance]]
}
global_connect
estimate_parasitics -placement

# clock gates above a register, nearest first
proc gates_above {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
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
  lappend depth_order [list [llength [gates_above [$inst findITerm CLK]]] $gate]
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
    set clock_pin [get_pins [$inst getName]/CLK]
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

if {[info exists clock_after_tree]} {
  source $clock_after_tree
}
