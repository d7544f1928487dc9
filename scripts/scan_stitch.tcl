set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# A net with no port and no load loses its drivers, and their inputs are checked in turn. A port that moves to a
# chain leaves such a net behind, a buffer fed by a tie cell or by the block's own output, and the netlist writer
# would otherwise write that net under the port's name.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {TIE*} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst [lsort -unique $drivers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

proc move_port {bterm net} {
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_dangling $old
  }
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

proc port_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# every scan flop, by position
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

# chains take the ports in the order in which their inputs lie along the edge
set order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend order [list [port_x [scan_port "scan_in\[$chain\]"]] $chain]
}
set order [lmap pair [lsort -real -index 0 $order] {lindex $pair 1}]

# one vertical stripe per chain, up its west half and down its east half, so that it starts and ends at the south edge
set by_x [lsort -integer -index 0 $flops]
set lengths {}
for {set stripe 0} {$stripe < $scan_chains} {incr stripe} {
  set first [expr {$stripe * $count / $scan_chains}]
  set last [expr {($stripe + 1) * $count / $scan_chains - 1}]
  set members [lrange $by_x $first $last]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set cells [lmap entry [concat $up $down] {lindex $entry 2}]

  # a chain never ends on the first stage of a synchronizer
  for {set index [expr {[llength $cells] - 1}]} {$index > 0} {incr index -1} {
    if {![string match $scan_end_avoid [[lindex $cells $index] getName]]} {
      break
    }
  }
  if {$index != [llength $cells] - 1} {
    set cells [concat [lreplace $cells $index $index] [list [lindex $cells $index]]]
  }

  set chain [lindex $order $stripe]
  set previous [[scan_port "scan_in\[$chain\]"] getNet]
  foreach inst $cells {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $inst QN]
  }
  move_port [scan_port "scan_out\[$chain\]"] $previous
  lappend lengths "$chain:[llength $cells]"
}
puts "scan stitch: $count flops on $scan_chains chains ([join $lengths { }])"

# the chains of hardened blocks go straight to their own ports of this level
set offset $scan_chains
foreach master $macro_masters {
  if {![dict exists $block_views $master]} {
    continue
  }
  foreach inst [instances_of $master] {
    set width 0
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        set width [expr {max($width, $bit + 1)}]
      }
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      set port [expr {$offset + $bit}]
      set input [$inst findITerm "scan_in\[$bit\]"]
      set net [[scan_port "scan_in\[$port\]"] getNet]
      if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
      }
      move_port [scan_port "scan_out\[$port\]"] [output_net $inst "scan_out\[$bit\]"]
    }
    puts "scan stitch: [$inst getName] chains on scan ports $offset to [expr {$offset + $width - 1}]"
    incr offset $width
  }
}
