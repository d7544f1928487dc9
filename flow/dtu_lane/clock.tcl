repair_clock_inverters

# The builder stops on its balancing loads with two corners loaded (CTS-0118, no master for INVx6_ASAP7_75t_L), so
# the tree is built without them.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates above a register, nearest first
proc gates_above {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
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
proc gate_latencies {} {
  set latencies {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    lappend latencies $arrival
    foreach gate [gates_above [sta::sta_to_db_pin $pin]] {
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
  set inst [[ord::get_db_block] findInst $gate]
  lappend depth_order [list [llength [gates_above [$inst findITerm CLK]]] $gate]
}
set inserted 0
foreach entry [lsort -integer -index 0 $depth_order] {
  set gate [lindex $entry 1]
  set inst [[ord::get_db_block] findInst $gate]
  while 1 {
    set gate_arrivals {}
    gate_latencies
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
