# latency from a block's clock pin to its registers, the middle of the range in its slow view
proc view_latency {master} {
  set file [open [macro_view $master lib slow]]
  set text [read $file]
  close $file
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
      $text -> value]} {
      error "clock: no ${kind}_clock_tree_path in the view of $master"
    }
    set $kind $value
  }
  return [expr {($min + $max) / 2.0}]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_median {} {
  set ::gate_arrivals {}
  set latencies [gate_latencies]
  return [lindex $latencies [expr {[llength $latencies] / 2}]]
}

# one net from a root buffer at the clock port to every block's clock pin, and a tree of its own on it
set clock_port [lindex [dict values $block_clocks] 0]
set port_net [$block findNet $clock_port]
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_location [list [microns [$port_box xMin]] [microns [$port_box yMax]]]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] block_clock_root]
set feed [odb::dbNet_create $block block_clock]
$feed setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $feed
$root setLocation [$port_box xMin] [$port_box yMax]
$root setPlacementStatus PLACED
dict for {name net} $block_clocks {
  [[$block findInst $name] findITerm $block_clock_pin] connect $feed
}
global_connect
clock_tree_synthesis -clk_nets block_clock -sink_clustering_enable -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers later by a chain at the root, until the earliest block is its latency ahead of their median
set latency [view_latency [[[$block findInst [lindex [dict keys $block_clocks] 0]] getMaster] getName]]
set block_pins {}
foreach name [dict keys $block_clocks] {
  lappend block_pins "$name/$block_clock_pin"
}
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "block_clock_root"} {
    lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set delayed 0
while {$delayed < $clock_delay_limit} {
  set median [register_median]
  set earliest [tcl::mathfunc::min {*}[lmap pin $block_pins {pin_arrival $pin}]]
  puts [format "clock: registers at %.1f ps, blocks from %.1f ps, block latency %.1f ps" $median $earliest $latency]
  if {$earliest + $latency >= $median - $clock_balance_step / 2} {
    break
  }
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $root_loads -location $port_location \
    -buffer_name clock_delay_$delayed -net_name clock_delay_$delayed
  set root_loads [get_pins clock_delay_$delayed/A]
  incr delayed
  estimate_parasitics -placement
}

# each block later by buffers ahead of its pin, until its registers meet the top's median
set median [register_median]
set raised 0
foreach pin $block_pins {
  set name [file dirname $pin]
  lassign [[$block findInst $name] getLocation] x y
  for {set step 0} {$step < $clock_balance_limit} {incr step} {
    if {[pin_arrival $pin] + $latency >= $median - $clock_balance_step / 2} {
      break
    }
    set box [[[$block findInst $name] findITerm $block_clock_pin] getBBox]
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $pin] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name block_balance_$raised \
      -net_name block_balance_$raised
    incr raised
    estimate_parasitics -placement
  }
  puts [format "clock: %s at %.1f ps, its registers about %.1f ps" $pin [pin_arrival $pin] [expr {[pin_arrival $pin] + $latency}]]
}
puts [format "clock: %d delay buffers at the root, %d ahead of blocks, registers at %.1f ps" $delayed $raised $median]
