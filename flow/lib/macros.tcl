# cell, flop and macro area of the linked netlist in um2
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
    if {[string match DFFHQNx1_* [$master getName]]} {
      incr flops
    }
  }
  return [dict create cells $cells macros $macros flops $flops]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# die height of a rectangle of the given aspect whose core, inside the margin, has the given area
proc outline_height {core_area aspect margin} {
  set b [expr {2.0 * $margin * ($aspect + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  return [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# macros sit on the site grid across and on the M4 track grid upward, so their M4 pins meet the tracks
proc place_macro {inst x y orient} {
  set x [snap $x $::macro_grid_x]
  set y [snap $y $::macro_grid_y]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-32s %-20s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# placement blockage over a pin channel or any other keep-out, in um
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# rows that cross a keep-out are split at it, so that tapcell ends them with caps outside it
proc clear_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set left [dbu $x1]
  set bottom [dbu $y1]
  set right [dbu $x2]
  set top [dbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($left - $row_left) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $sites $pitch
    }
    set start [expr {$row_left + (($right - $row_left + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($row_right - $start) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $pitch
    }
  }
}

# a pin channel keeps cells out of the placer's reach and out of the rows
proc clear_channel {x1 y1 x2 y2} {
  keep_out $x1 $y1 $x2 $y2
  clear_rows $x1 $y1 $x2 $y2
}
