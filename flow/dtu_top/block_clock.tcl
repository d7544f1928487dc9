source flow/lib/clock_balance.tcl

# latency from a block's clock pin to its registers, the middle of the range in its slow view
proc view_latency {master} {
  set file [open [macro_view $master lib slow]]
  set text [read $file]
  close $file
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path" $text]
    if {$start < 0 || ![regexp {values\("([-0-9.eE+]+)"\)} [string range $text $start end] -> value]} {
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

# the blocks' branch: a root at the clock port, a trunk up the channel between the block columns to each row of
# block pins, and a buffer at each pin, beside the registers' trunk
set port_net [$block findNet [lindex [dict values $block_clocks] 0]]
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set pins {}
set pin_buffers {}
foreach name [dict keys $block_clocks] {
  set box [[[$block findInst $name] findITerm $block_clock_pin] getBBox]
  dict set pins $name [list [$box xMin] [$box yMin]]
}
set middle_x [dbu $trunk_x]
set rows [lsort -integer -unique [lmap point [dict values $pins] {lindex $point 1}]]
set root_net [new_buffer block_clock_root $clock_root_buffer $port_net [$port_box xMin] [$port_box yMax]]
set input $root_net
set at [list [$port_box xMin] [$port_box yMax]]
set index 0
foreach row $rows {
  set trunk [feed block_clock_trunk_$row $clock_root_buffer $input $at [list $middle_x $row]]
  dict for {name point} $pins {
    if {[lindex $point 1] == $row} {
      set net [feed block_clock_$index $clock_root_buffer $trunk [list $middle_x $row] $point]
      [[$block findInst $name] findITerm $block_clock_pin] connect $net
      dict set pin_buffers $name block_clock_$index
      incr index
    }
  }
  set input $trunk
  set at [list $middle_x $row]
}
global_connect
estimate_parasitics -placement

# registers later by a chain at the root, until the latest block is its latency ahead of their median
set latency [view_latency [[[$block findInst [lindex [dict keys $block_clocks] 0]] getMaster] getName]]
set block_pins [lmap name [dict keys $block_clocks] {string cat $name / $block_clock_pin}]
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "block_clock_root"} {
    lappend root_loads $iterm
  }
}
set delayed 0
while {$delayed < $clock_delay_limit} {
  set median [register_median]
  set latest [tcl::mathfunc::max {*}[lmap pin $block_pins {pin_arrival $pin}]]
  puts [format "clock: registers at %.1f ps, blocks up to %.1f ps, block latency %.1f ps" $median $latest $latency]
  if {$latest + $latency <= $median + $clock_balance_step / 2} {
    break
  }
  buffer_ahead $root_loads clock_delay_$delayed $clock_delay_buffer [$port_box xMin] [$port_box yMax]
  set root_loads [[$block findInst clock_delay_$delayed] findITerm A]
  incr delayed
  estimate_parasitics -placement
}

# each block later by buffers ahead of its pin buffer, until its registers meet the top's median
set median [register_median]
set raised 0
foreach pin $block_pins {
  set buffer [$block findInst [dict get $pin_buffers [file dirname $pin]]]
  lassign [$buffer getLocation] x y
  for {set step 0} {$step < $clock_delay_limit} {incr step} {
    if {[pin_arrival $pin] + $latency >= $median - $clock_balance_step / 2} {
      break
    }
    buffer_ahead [list [$buffer findITerm A]] block_balance_$raised $clock_balance_buffer $x $y
    incr raised
    estimate_parasitics -placement
  }
  puts [format "clock: %s at %.1f ps, its registers about %.1f ps" $pin [pin_arrival $pin] [expr {[pin_arrival $pin] + $latency}]]
}
puts [format "clock: %d delay buffers at the root, %d ahead of blocks, registers at %.1f ps" $delayed $raised $median]
