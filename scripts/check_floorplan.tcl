source flow/lib/common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# targets of the specification
set targets {
  dtu_lane {utilization 0.54 utilization_band 0.02 aspect 1.5 signal_layer M6 supply_layer M6 chains 8}
  dtu_top {aspect 1.6 signal_layer M7 supply_layer M9 chains 36 lane_channel 12.0 links 4}
}
set target [dict get $targets $design]

set failures 0
proc verdict {name passed detail} {
  puts [format "%-4s %-14s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
lassign [core_box] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# utilization: cells, taps and macros over the core, fill left out so that a final database reads as placed
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [macro_box $inst]
  lassign $box x1 y1 x2 y2
  set used [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells [list $inst $box]
  }
}
set utilization [expr {$used / $core_area}]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  set band [dict get $target utilization_band]
  verdict utilization [expr {abs($utilization - $goal) <= $band}] \
    [format "%.1f%% against %.0f%% within %.0f points" [expr {100 * $utilization}] [expr {100 * $goal}] [expr {100 * $band}]]
} else {
  verdict utilization 1 [format "%.1f%% (no target)" [expr {100 * $utilization}]]
}

# outline
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect / [dict get $target aspect] - 1) <= 0.01}] \
  [format "%.2f x %.2f um, %.3f:1 against %.1f:1" $die_width $die_height $aspect [dict get $target aspect]]

# keep-outs: no cell within a macro's halo or in a placement blockage, and macros apart by their halos
set keep_outs {}
foreach inst $macros {
  lassign [macro_box $inst] x1 y1 x2 y2
  lappend keep_outs [list [$inst getName] [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
    [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list "blockage" [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
}
set intruders 0
foreach pair $cells {
  lassign $pair inst box
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach keep_out $keep_outs {
    if {[overlaps $box [lindex $keep_out 1]]} {
      if {$intruders < 5} {
        puts "     [$inst getName] lies in the keep-out of [lindex $keep_out 0]"
      }
      incr intruders
      break
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells in [llength $keep_outs] keep-outs of $macro_halo um halos and channels"

# macros inside the core, apart, and oriented as the plan places them
set misplaced 0
foreach inst $macros {
  set box [macro_box $inst]
  lassign $box x1 y1 x2 y2
  if {$x1 < $core_left - 1e-6 || $y1 < $core_bottom - 1e-6 || $x2 > $core_right + 1e-6 || $y2 > $core_top + 1e-6} {
    puts "     [$inst getName] leaves the core"
    incr misplaced
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [macro_box $other]]} {
      puts "     [$inst getName] overlaps [$other getName]"
      incr misplaced
    }
  }
}
verdict macros [expr {$misplaced == 0}] "[llength $macros] macros inside the core and apart"

set wrong {}
if {$design eq "dtu_lane"} {
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  set shell_end 0.0
  foreach inst [instances_of fakeregfile_64x64] {
    lassign [macro_box $inst] x1 y1 x2 y2
    if {$y2 < $core_top - 1.0} {
      lappend wrong "[$inst getName] is not on the north edge"
    }
    set shell_end [expr {max($shell_end, $x2)}]
  }
  foreach inst [concat [instances_of fakeregfile_128x64] [instances_of fakeregfile_32x46]] {
    lassign [macro_box $inst] x1 y1 x2 y2
    if {$x1 < $shell_end || $y1 < ($core_bottom + $core_top) / 2} {
      lappend wrong "[$inst getName] is not in the north-east corner"
    }
  }
  set detail "every memory R0 with pins west, shell banks on the north edge, stack and ray state north-east"
} else {
  foreach inst [instances_of dtu_lane] {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  foreach inst [instances_of fakeram7_64x256] {
    if {[$inst getOrient] ne "MY"} {
      lappend wrong "[$inst getName] [$inst getOrient], pins not east"
    }
  }
  lassign [instances_of fakeram_256x128] west east
  lassign [macro_box $west] x1 y1 west_right
  lassign [macro_box $east] east_left
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || $east_left - $west_right < 5.0} {
    lappend wrong "ray buffer macros do not face each other across a pin channel"
  }
  set detail "lanes R0, queue pins east, ray buffer facing across [format %.2f [expr {$east_left - $west_right}]] um"
}
foreach line $wrong {
  puts "     $line"
}
verdict orientation [expr {[llength $wrong] == 0}] $detail

# lane array channels at the top
if {[dict exists $target lane_channel]} {
  set lanes [instances_of dtu_lane]
  set widest 0.0
  foreach inst $lanes {
    lassign [macro_box $inst] x1 y1 x2 y2
    set nearest_x Inf
    set nearest_y Inf
    foreach other $lanes {
      lassign [macro_box $other] ox1 oy1 ox2 oy2
      if {$other eq $inst} {
        continue
      }
      if {$ox1 >= $x2 && $oy1 < $y2 && $y1 < $oy2} {
        set nearest_x [expr {min($nearest_x, $ox1 - $x2)}]
      }
      if {$oy1 >= $y2 && $ox1 < $x2 && $x1 < $ox2} {
        set nearest_y [expr {min($nearest_y, $oy1 - $y2)}]
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap ne "Inf"} {
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  verdict channels [expr {$widest > 0 && $widest <= [dict get $target lane_channel]}] \
    [format "widest channel between lanes %.2f um, at most %.0f" $widest [dict get $target lane_channel]]
}

# channels between every pair of facing blocks at the top, memories included. A gap of more than twice the
# limit holds a placement region, not a channel, and is listed only.
if {[dict exists $target lane_channel]} {
  set limit [dict get $target lane_channel]
  set channels {}
  set regions {}
  foreach inst $macros {
    lassign [macro_box $inst] x1 y1 x2 y2
    foreach other $macros {
      lassign [macro_box $other] ox1 oy1 ox2 oy2
      if {$other eq $inst} {
        continue
      }
      if {$ox1 >= $x2 && $oy1 < $y2 && $y1 < $oy2} {
        set gap [list $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}]]
        set width [expr {$ox1 - $x2}]
      } elseif {$oy1 >= $y2 && $ox1 < $x2 && $x1 < $ox2} {
        set gap [list [expr {max($x1, $ox1)}] $y2 [expr {min($x2, $ox2)}] $oy1]
        set width [expr {$oy1 - $y2}]
      } else {
        continue
      }
      set between 0
      foreach third $macros {
        if {$third ne $inst && $third ne $other && [overlaps $gap [macro_box $third]]} {
          set between 1
        }
      }
      if {$between || $width <= 0} {
        continue
      }
      set pair [format "%.2f um %s to %s" $width [$inst getName] [$other getName]]
      if {$width > 2 * $limit} {
        lappend regions $pair
      } else {
        lappend channels [list $width $pair]
      }
    }
  }
  foreach region $regions {
    puts "     region $region"
  }
  set channels [lsort -real -index 0 $channels]
  set widest [expr {[llength $channels] > 0 ? [lindex $channels end 1] : "none"}]
  verdict "block channels" [expr {[llength $channels] == 0 || [lindex $channels end 0] <= $limit}] \
    [format "%d channels between facing blocks, widest %s, at most %.0f um; %d wider gaps hold cells" \
    [llength $channels] $widest $limit [llength $regions]]
}

# dispatch link registers under their lanes
# Each disp_* pin is traced back through buffers, inverters and the D inputs of registers, never SI. The trace ends
# at a dispatcher register, at other logic or at a tie cell, and the registers it passed belong to the lane's link.
# Their region is the gap below the lane, across its width, down to the next block or the core edge.
if {[dict exists $target links]} {
  set lanes [instances_of dtu_lane]
  set link_faults {}
  if {[llength $lanes] != [dict get $target links]} {
    lappend link_faults "[llength $lanes] lanes against [dict get $target links]"
  }
  set link_registers 0
  set link_outside 0
  foreach lane $lanes {
    set lane_name [$lane getName]
    lassign [macro_box $lane] lane_left lane_bottom lane_right
    set floor $core_bottom
    set below "band"
    foreach inst $macros {
      lassign [macro_box $inst] x1 y1 x2 y2
      if {$inst ne $lane && $y2 <= $lane_bottom + 1e-6 && $x1 < $lane_right && $lane_left < $x2 && $y2 > $floor} {
        set floor $y2
        set below "channel above [$inst getName]"
      }
    }
    puts [format "     %s region: %s, (%.2f, %.2f) to (%.2f, %.2f), %.2f x %.2f um" $lane_name $below \
      $lane_left $floor $lane_right $lane_bottom [expr {$lane_right - $lane_left}] [expr {$lane_bottom - $floor}]]

    # trace every pin back to the link's source
    set registers [dict create]
    set stages [dict create]
    set sources [dict create dispatcher 0]
    set pins 0
    foreach iterm [$lane getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match disp_* $pin]} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set depth 0
      set passed [dict create]
      while 1 {
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
          set source [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 ? "port" : "open"}]
          break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        if {[dict exists $passed [$inst getName]]} {
          set source loop
          break
        }
        dict set passed [$inst getName] 1
        if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
          if {[string match u_dispatcher.* [$inst getName]]} {
            set source dispatcher
            break
          }
          dict set registers [$inst getName] $inst
          incr depth
          set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
          set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^TIE} $cell]} {
          set source tie
          break
        } else {
          set source logic
          break
        }
      }
      dict incr stages $depth
      dict incr sources $source
      if {$source in {open loop}} {
        lappend link_faults "$lane_name/$pin ends in [expr {$source eq "open" ? "an undriven net" : "a loop"}] after $depth registers"
      }
    }
    if {$pins == 0 || [dict size $registers] == 0} {
      lappend link_faults "$lane_name has $pins disp_* pins and [dict size $registers] link registers"
    }

    # distance of each register's box from the region
    set outside {}
    dict for {register inst} $registers {
      lassign [macro_box $inst] x1 y1 x2 y2
      set dx [expr {max(0.0, $lane_left - $x1, $x2 - $lane_right)}]
      set dy [expr {max(0.0, $floor - $y1, $y2 - $lane_bottom)}]
      set distance [expr {hypot($dx, $dy)}]
      if {![$inst isPlaced]} {
        lappend link_faults "$register is not placed"
      } elseif {$distance > 1e-6} {
        lappend outside [list $distance $register $x1 $y1]
      }
    }
    set outside [lsort -real -decreasing -index 0 $outside]
    set stage_counts [lmap depth [lsort -integer [dict keys $stages]] {format "%d on %d pins" $depth [dict get $stages $depth]}]
    set source_counts [lmap kind [lsort [dict keys $sources]] {format "%s %d" $kind [dict get $sources $kind]}]
    puts [format "     %s link: %d pins, %d registers, stages %s, sources %s, %d outside the region%s" \
      $lane_name $pins [dict size $registers] [join $stage_counts ", "] [join $source_counts ", "] [llength $outside] \
      [expr {[llength $outside] > 0 ? [format ", worst %.2f um" [lindex $outside 0 0]] : ""}]]
    foreach entry [lrange $outside 0 4] {
      lassign $entry distance register x y
      puts [format "       %s at (%.2f, %.2f) is %.2f um outside" $register $x $y $distance]
    }
    incr link_registers [dict size $registers]
    incr link_outside [llength $outside]
  }
  foreach line [lrange $link_faults 0 4] {
    puts "     $line"
  }
  verdict "links" [expr {[llength $link_faults] == 0 && $link_outside == 0}] \
    "[llength $lanes] dispatch links, $link_registers registers, $link_outside outside the regions below their lanes, [llength $link_faults] faults"
}

# pin sides and layers
set signal_level [layer_level [dict get $target signal_layer]]
set supply_level [layer_level [dict get $target supply_layer]]
set astray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getRoutingLevel] > ($supply ? $supply_level : $signal_level)} {
        lappend astray "$name on [$layer getName]"
      }
      if {$supply} {
        continue
      }
      set side ""
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {$design eq "dtu_lane"} {
        set wanted south
      } elseif {[string match ray_* $name] || [string match tri_* $name]} {
        set wanted west
      } elseif {[string match cand_* $name]} {
        set wanted east
      } else {
        set wanted $side
      }
      if {$side ne $wanted} {
        lappend astray "$name on the [expr {$side eq "" ? "inside" : $side}] edge, not the $wanted"
      }
    }
  }
}
foreach line [lrange $astray 0 4] {
  puts "     $line"
}
verdict pins [expr {[llength $astray] == 0}] \
  "[llength [$block getBTerms]] pins, [expr {$design eq "dtu_lane" ? "all south" : "ray_ and tri_ west, cand_ east"}], signals up to [dict get $target signal_layer]"

# routing layers of the flow and of the supply grid
set high {}
if {[layer_level $max_layer] > $signal_level} {
  lappend high "the flow routes signals up to $max_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        lappend high "[$net getName] has wires on [$layer getName]"
        break
      }
    }
  }
}
foreach line [lsort -unique $high] {
  puts "     $line"
}
verdict layers [expr {[llength $high] == 0}] "signals $min_layer to $max_layer, supply up to [dict get $target supply_layer]"

# scan chains: from each scan_in port through buffers to SI pins, QN to the next SI, until a scan_out port
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    } elseif {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
      lappend found [list block $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}

set visited [dict create]
set chains 0
set broken {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend broken "scan_in\[$index\] reaches [llength $sinks] scan inputs after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "block"} {
      set block_out [[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
      set net [$block_out getNet]
      continue
    }
    if {[dict exists $visited [$object getName]]} {
      lappend broken "[$object getName] is on two chains"
      break
    }
    dict set visited [$object getName] $index
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "scan_in\[$index\] ends at [expr {$end eq "" ? "no port" : $end}]"
  } elseif {$length > 0 && [string match $scan_end_avoid [$last getName]] && $scan_end_avoid ne ""} {
    lappend broken "scan_out\[$index\] is driven by [$last getName]"
  }
  incr chains
  if {$length > 0} {
    lappend lengths $length
  }
}
foreach line [lrange $broken 0 4] {
  puts "     $line"
}
set on_chains [dict size $visited]
verdict chains [expr {$chains == [dict get $target chains] && [llength $broken] == 0 && $on_chains == $scan_flops && $plain_flops == 0}] \
  "$chains chains against [dict get $target chains], $on_chains of $scan_flops scan flops on them, $plain_flops flops without scan, own chains of [join [lsort -integer -unique $lengths] {, }] flops"

if {$failures > 0} {
  error "check_floorplan: $failures checks failed on $::env(ODB)"
}
puts "check_floorplan: $design passed"
