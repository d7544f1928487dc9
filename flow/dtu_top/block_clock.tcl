# The shared balancing runs in two parts here, with the gates' drive mended between its late-gate step and its
# raising. On the tree stage of commit 87f440b's scripts the late-gate step hung the xform registers' second gate
# (_82292_) on the xform gate's own output, 24 um away: that ICGx1 then drove 132 ps of slew at SS and took 87 ps from
# its tap, and the 344 xform registers came 50 to 70 ps after the registers' mean. The two channels' state gates
# drove 146 and 168 ps over 40 um (runs/top_clock.rst).
set raise_rounds $clock_raise_rounds
set clock_raise_rounds 0
source flow/lib/clock_balance.tcl
set clock_raise_rounds $raise_rounds

# buffers that a moved gate left without loads
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0 &&
        [llength [$net getBTerms]] == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# each gate one size up, in its own flavour, until its output's slew at the slow corner is at most clock_gate_slew
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set resized 0
estimate_parasitics -placement
for {set pass 0} {$pass < [llength $gate_sizes] - 1} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)(_ASAP7_.*)$} $master -> size flavour] || [set index [lsearch $gate_sizes $size]] < 0 ||
        $index == [llength $gate_sizes] - 1 || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/GCLK] slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $clock_gate_slew} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$index + 1}]]$flavour]
    incr changed
    incr resized
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
if {$resized > 0} {
  detailed_placement -max_displacement $clock_displacement
  estimate_parasitics -placement
}
puts [format "clock: %d unloaded buffers removed, %d gate size steps to %.0f ps of slew" $removed $resized $clock_gate_slew]

# the raising, without moving gates again
set lower_limit $clock_lower_limit
unset clock_lower_limit
source flow/lib/clock_balance.tcl
set clock_lower_limit $lower_limit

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
