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
proc feed {name master input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set step [dbu $::clock_feed_step]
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
  }
  return [new_buffer $name $master $input $x1 $y1]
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

# each memory clock pin gets a buffer of its own, fed from the leaf net nearest the pin under its former driver,
# with repeaters on the way where that net is far
# A pin loads 25 fF and lies in a channel without rows, so the buffer is put on the pin and legalized to the nearest
# row. One BUFx8 for both pins of a memory left 116 ps at the pins, over the 80 ps limit of clock paths.
set hung 0
dict for {name pins} $memory_clocks {
  set inst [$block findInst $name]
  foreach entry $pins {
    lassign $entry pin net_name
    set pin_box [[$inst findITerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set nearest_distance 1e18
    foreach leaf [leaf_buffers [$block findNet $net_name]] {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $leaf
        set nearest_location [list $x $y]
      }
    }
    set net [feed memory_clock_$hung $memory_clock_buffer $nearest $nearest_location [list $pin_x $pin_y]]
    [$inst findITerm $pin] connect $net
    incr hung
    puts [format "clock: %s/%s on %s, %.1f um from its driver" $name $pin [$nearest getName] [microns $nearest_distance]]
  }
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
