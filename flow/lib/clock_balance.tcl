# early registers raised toward the median
# The builder gives the ungated registers under a tap the delay of the tap's tree alone, about 200 ps ahead of the
# registers a gate and a gated tree further down, and balancing one buffer at a time took most of the tree stage.
# Each leaf group of ungated registers gets a buffer of its own, and it and each gate whose registers all come early
# get a chain ahead of them, sized from the registers' mean and the measured delay of one buffer.
proc register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [$iterm getNet] eq "NULL" ||
        [[[$iterm getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    lappend pins [list $iterm $arrival]
  }
  return $pins
}

proc chain_ahead {iterm count x y} {
  for {set index 0} {$index < $count} {incr index} {
    buffer_ahead [list $iterm] clock_raise_$::raise_count $::clock_balance_buffer $x $y
    incr ::raise_count
  }
}

# late branches below the builder's delay chains
# The builder balances gated branches against free ones with chains of delay buffers (delaybuf_*). On the lane of
# commit 0a2807d one chain of seven BUFx12 buffers fed the FIFO's entries and the tag pipe's stages 4 to 9, whose
# registers came 28 to 48 ps after the median at the tree stage and set the routed lane's skew. A level that sets
# clock_bypass_delay takes out the delay buffer whose registers average more than clock_lower_limit after the median,
# outermost first, and hangs its loads on its input net; nothing below a buffer taken out goes in the same pass.
proc delay_buffer_arrivals {} {
  set ::delay_arrivals {}
  set latencies {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend latencies $arrival
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match delaybuf_* [$inst getName]]} {
        dict lappend ::delay_arrivals [$inst getName] $arrival
      }
      set input [clock_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [lsort -real $latencies]
}

proc delay_buffers_above {inst} {
  set names {}
  set input [clock_input $inst]
  while {$input ne "NULL" && [set net [$input getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set above [$driver getInst]
    if {[string match delaybuf_* [$above getName]]} {
      lappend names [$above getName]
    }
    set input [clock_input $above]
  }
  return $names
}

if {[info exists clock_bypass_delay] && $clock_bypass_delay} {
  set bypassed 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set latencies [delay_buffer_arrivals]
    set median [lindex $latencies [expr {[llength $latencies] / 2}]]
    set candidates {}
    dict for {name arrivals} $delay_arrivals {
      if {[mean $arrivals] > $median + $clock_lower_limit} {
        set inst [$block findInst $name]
        lappend candidates [list [llength [delay_buffers_above $inst]] $name [mean $arrivals] [llength $arrivals]]
      }
    }
    set ancestors {}
    foreach entry $candidates {
      set name [lindex $entry 1]
      dict set ancestors $name [delay_buffers_above [$block findInst $name]]
    }
    set taken {}
    foreach entry [lsort -integer -index 0 $candidates] {
      lassign $entry depth name late_mean count
      set inst [$block findInst $name]
      if {[llength [lmap above [dict get $ancestors $name] {expr {$above in $taken ? $above : [continue]}}]]} {
        continue
      }
      set input_net [[clock_input $inst] getNet]
      set output_net [[$inst getFirstOutput] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      lappend taken $name
      incr bypassed
      puts [format "clock: %s taken out, its %d registers averaged %.1f ps against the median %.1f ps" $name $count \
        $late_mean $median]
    }
    estimate_parasitics -placement
    if {[llength $taken] == 0} {
      break
    }
  }
  set latencies [delay_buffer_arrivals]
  puts [format "clock: %d delay buffers taken out, %d sinks from %.1f to %.1f ps" $bypassed [llength $latencies] \
    [lindex $latencies 0] [lindex $latencies end]]
}

# late gated branches moved up the tree
# On the tree stage of the top on commit cab54b7's scripts, 647 registers came more than 40 ps after the registers'
# mean at SS, 303 of them the triangle ingest's records (+50 ps), behind a gate clocked from a leaf 54 um away while
# the tree's net two levels up passes 8 um from it, and 344 the dispatcher's transform registers; the records' lateness
# is hold that each triangle input bit must buy with buffers in the west column (runs/top_clock.rst). A gate whose
# registers average more than clock_lower_limit after the registers' median takes its clock from a net further up
# its tree, at most up to its region's tap, and a later pass moves it again while its registers still average late.
# The raising below then delays any branch moved too far. Outer gates go first, and nothing below a moved gate moves
# in the same pass.
if {[info exists clock_lower_limit]} {
  set lowered {}
  set net_moves {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set gate_arrivals {}
    set latencies [gate_latencies]
    set median [lindex $latencies [expr {[llength $latencies] / 2}]]
    set candidates {}
    dict for {gate arrivals} $gate_arrivals {
      set inst [$block findInst $gate]
      if {![string match ICG* [[$inst getMaster] getName]] || [mean $arrivals] <= $median + $clock_lower_limit} {
        continue
      }
      lappend candidates [list [llength [gates_above [clock_input $inst]]] $gate [mean $arrivals]]
    }
    set moved_now {}
    foreach entry [lsort -integer -index 0 $candidates] {
      lassign $entry depth gate late_mean
      set inst [$block findInst $gate]
      set pin [clock_input $inst]
      if {[llength [lmap above [gates_above $pin] {expr {$above in $moved_now ? $above : [continue]}}]]} {
        continue
      }
      # The net above: walking up the buffers that drive the gate's clock, as far as a tap, another gate or the
      # root, the input net whose arrival brings the registers' mean nearest the median. On the lane of commit
      # 0a2807d, moved one net at a time, 20 gates went onto one delay buffer's net, which slowed it and left the
      # latest register 11 ps later than before, so a net takes at most four moved gates.
      set here [iterm_arrival $pin]
      set inst_up [[[$pin getNet] getFirstOutput] getInst]
      set above ""
      set best_error [expr {abs($late_mean - $median)}]
      set driver_name ""
      while {$inst_up ne "NULL" && [string match BUF* [[$inst_up getMaster] getName]] &&
             ![string match clock_tap_* [$inst_up getName]]} {
        set input [clock_input $inst_up]
        set net_up [$input getNet]
        if {$net_up eq "NULL" || [set up_driver [$net_up getFirstOutput]] eq "NULL"} {
          break
        }
        set arrival_up [iterm_arrival $input]
        if {$arrival_up ne "" && (![dict exists $net_moves [$net_up getName]] ||
                                   [dict get $net_moves [$net_up getName]] < 4)} {
          set error [expr {abs($late_mean - ($here - $arrival_up) - $median)}]
          if {$error < $best_error - 5.0} {
            set above $net_up
            set best_error $error
            set driver_name [[$up_driver getInst] getName]
          }
        }
        set inst_up [$up_driver getInst]
      }
      if {$above eq ""} {
        continue
      }
      set driver_inst [[[$pin getNet] getFirstOutput] getInst]
      $pin disconnect
      $pin connect $above
      dict incr net_moves [$above getName]
      lappend moved_now $gate
      lappend lowered $gate
      puts [format "clock: %s moved from %s to %s, its registers averaged %.1f ps against the median %.1f ps" \
        $gate [$driver_inst getName] [[[$above getFirstOutput] getInst] getName] $late_mean $median]
    }
    estimate_parasitics -placement
    if {[llength $moved_now] == 0} {
      break
    }
  }
  set gate_arrivals {}
  set latencies [gate_latencies]
  puts [format "clock: %d moves of late gates up the tree, %d sinks from %.1f to %.1f ps" [llength $lowered] \
    [llength $latencies] [lindex $latencies 0] [lindex $latencies end]]
}

set raise_count 0
set buffer_delay $clock_balance_step
for {set round 0} {$round < $clock_raise_rounds} {incr round} {
  set pins [register_pins]
  set arrivals [lsort -real [lmap entry $pins {lindex $entry 1}]]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  # groups: the ungated registers of one leaf net, and each gate with every register below it
  # A gate's tree can hang some registers on a net high in it: at the top the table's entry_open registers sat on a
  # level-3 buffer of the table gate's tree, 100 ps ahead of the gate's other registers, so that neither the gate nor
  # a leaf could be raised. With clock_raise_gated_nets the registers of each net below a gate form a group too, raised
  # unless a gate above them was raised in the same round.
  set leaves {}
  set gate_entries {}
  set gated_nets [expr {[info exists clock_raise_gated_nets] && $clock_raise_gated_nets}]
  foreach entry $pins {
    set iterm [lindex $entry 0]
    set gates [lmap name [gates_above $iterm] {expr {[string match clock_tap_* $name] ? [continue] : $name}}]
    if {[llength $gates] == 0 || $gated_nets} {
      dict lappend leaves [[$iterm getNet] getName] $entry
    }
    foreach gate $gates {
      dict lappend gate_entries $gate $entry
    }
  }
  set groups {}
  set depth_order {}
  dict for {gate entries} $gate_entries {
    lappend depth_order [list [llength [gates_above [clock_input [$block findInst $gate]]]] $gate $entries]
  }
  foreach entry [lsort -integer -index 0 $depth_order] {
    lappend groups [list gate {*}[lrange $entry 1 2]]
  }
  dict for {net entries} $leaves {
    lappend groups [list leaf $net $entries]
  }

  # outer gates first, and nothing below a gate raised in the same round
  set raised_gates {}
  set raised {}
  set inserted 0
  foreach group $groups {
    lassign $group kind name entries
    set values [lmap entry $entries {lindex $entry 1}]
    set mean [mean $values]
    set latest [tcl::mathfunc::max {*}$values]
    set count [expr {int(round(($target - $mean) / $buffer_delay))}]
    set count [expr {min($count, int(floor(($target + $clock_balance_step / 2.0 - $latest) / $buffer_delay)))}]
    if {$count < 1} {
      continue
    }
    if {$kind eq "gate"} {
      set inst [$block findInst $name]
      if {[llength [lmap gate [gates_above [clock_input $inst]] {expr {$gate in $raised_gates ? $gate : [continue]}}]]} {
        continue
      }
      chain_ahead [clock_input $inst] $count {*}[$inst getLocation]
      lappend raised_gates $name
    } else {
      if {[llength [lmap gate [gates_above [lindex $entries 0 0]] {expr {$gate in $raised_gates ? $gate : [continue]}}]]} {
        continue
      }
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set points [lmap entry $entries {[[lindex $entry 0] getInst] getLocation}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      if {[string match clock_raise_* [$driver getName]]} {
        chain_ahead [$driver findITerm A] $count $x $y
      } else {
        # The buffer that takes the leaf's registers has the leaf buffer's own size. A BUFx4 there drove 13
        # registers over 44 um at 86.6 ps of slew at SS on the routed top, 71.3 ps at TT against sign-off's 60 ps.
        set split clock_raise_$raise_count
        buffer_ahead [lmap entry $entries {lindex $entry 0}] $split [[$driver getMaster] getName] $x $y
        incr raise_count
        chain_ahead [[$block findInst $split] findITerm A] [expr {$count - 1}] $x $y
      }
    }
    incr inserted $count
    lappend raised [list $mean $count [lmap entry $entries {lindex $entry 0}]]
  }
  # Each round's buffers are legalized before they are measured. On the lane a buffer put at its gate in a crowded
  # corner was legalized 16 um away after the last round, and its gate's registers went from the median to 33 ps
  # after it.
  if {$inserted > 0} {
    detailed_placement -max_displacement $clock_displacement
  }
  estimate_parasitics -placement
  puts [format "clock: round %d, %d buffers ahead of %d early groups, registers' median %.1f ps" $round $inserted \
    [llength $raised] $target]
  if {$inserted == 0} {
    break
  }

  # the delay of one buffer, measured on the groups raised in this round
  set gains {}
  foreach entry $raised {
    lassign $entry mean count iterms
    set after [mean [lmap iterm $iterms {iterm_arrival $iterm}]]
    lappend gains [expr {($after - $mean) / $count}]
  }
  set buffer_delay [expr {max(5.0, [mean $gains])}]
  puts [format "clock: %.1f ps a buffer" $buffer_delay]
}
set arrivals [lsort -real [lmap entry [register_pins] {lindex $entry 1}]]
puts [format "clock: %d buffers raise early groups, %d registers from %.1f to %.1f ps" $raise_count [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end]]
