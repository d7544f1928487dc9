proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# placeable stretches of the rows, less blocks with their halo and hard keep-outs, by row height
proc placeable_rows {} {
  set block [ord::get_db_block]
  set halo [dbu $::macro_halo]
  set cuts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend cuts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach cut $cuts {
      lassign $cut left bottom right top
      if {$top <= [$box yMin] || $bottom >= [$box yMax]} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span start end
        if {$right <= $start || $left >= $end} {
          lappend kept $span
          continue
        }
        if {$left > $start} {
          lappend kept [list $start $left]
        }
        if {$right < $end} {
          lappend kept [list $right $end]
        }
      }
      set spans $kept
    }
    if {[llength $spans] > 0} {
      dict lappend rows [$box yMin] {*}$spans
    }
  }
  set ::placeable_heights [lsort -integer [dict keys $rows]]
  set ::placeable_rows $rows
}

# the placeable site nearest a point for a cell of the given width, searching rows outward from the point
proc nearest_placeable {x y width} {
  set heights $::placeable_heights
  set count [llength $heights]
  set above [lsearch -bisect -real $heights $y]
  set below [expr {$above + 1}]
  set best ""
  set best_distance inf
  while {$above >= 0 || $below < $count} {
    set progress 0
    foreach index [list $above $below] {
      if {$index < 0 || $index >= $count} {
        continue
      }
      set row_y [lindex $heights $index]
      if {abs($row_y - $y) >= $best_distance} {
        continue
      }
      set progress 1
      foreach span [dict get $::placeable_rows $row_y] {
        lassign $span left right
        set right [expr {$right - $width}]
        if {$right < $left} {
          continue
        }
        set site_x [expr {min(max($x, $left), $right)}]
        set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $site_x $row_y]
          set best_distance $distance
        }
      }
    }
    if {!$progress} {
      break
    }
    incr above -1
    incr below
  }
  return $best
}

# a point at some distance along an L-shaped path, the vertical or the horizontal leg first
proc path_point {from to first distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$first eq "vertical"} {
    set leg [expr {abs($y1 - $y0)}]
    if {$distance <= $leg} {
      return [list $x0 [expr {$y0 + $sy * $distance}]]
    }
    return [list [expr {$x0 + $sx * ($distance - $leg)}] $y1]
  }
  set leg [expr {abs($x1 - $x0)}]
  if {$distance <= $leg} {
    return [list [expr {$x0 + $sx * $distance}] $y0]
  }
  return [list $x1 [expr {$y0 + $sy * ($distance - $leg)}]]
}

# repeater sites along one path, each the placeable site furthest along it within reach of the last
proc feed_sites {from to first reach width} {
  set total [manhattan $from $to]
  set grain [dbu 1.0]
  set sites {}
  set current $from
  set travelled 0
  while {[manhattan $current $to] > $reach} {
    set found ""
    for {set distance [expr {min($travelled + $reach, $total)}]} {$distance > $travelled} {incr distance -$grain} {
      set site [nearest_placeable {*}[path_point $from $to $first $distance] $width]
      if {$site ne "" && [manhattan $current $site] <= $reach && $site ne $current} {
        set found $site
        break
      }
    }
    if {$found eq ""} {
      return -code error "no placeable site within reach"
    }
    lappend sites $found
    set current $found
    set travelled $distance
  }
  return $sites
}

# every stage of the chains whose buffers match a pattern, longest first, as length in um, driver and load pin
proc feed_stages {pattern} {
  set stages {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
      continue
    }
    set from [iterm_center $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend stages [list [microns [manhattan $from [iterm_center $iterm]]] [[$driver getInst] getName] \
          [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $stages]
}

proc check_feed_stages {pattern step_um} {
  set stages [feed_stages $pattern]
  if {[llength $stages] == 0} {
    error "clock: no chain stage matches $pattern"
  }
  lassign [lindex $stages 0] longest driver load
  puts [format "clock: %d stages of %s, longest %.1f um from %s to %s" [llength $stages] $pattern $longest $driver $load]
  set over 0
  foreach stage $stages {
    if {[lindex $stage 0] > $step_um} {
      puts [format "clock: stage of %.1f um from %s to %s" {*}$stage]
      incr over
    }
  }
  if {$over > 0} {
    error "clock: $over stages of $pattern longer than $step_um um"
  }
}
