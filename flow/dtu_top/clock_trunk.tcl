source flow/lib/macros.tcl

# regions of the top's own cells
# The lanes split the core into the band below them, the column west of them, the middle channel between the lane
# rows and the vertical channel between the lane columns, south and north. A clock net that joins two regions runs
# round a lane or over it, so each region gets a tap of its own on a trunk up the vertical channel, and no net of
# the tree below a tap leaves its region.
lassign [core_box] core_left core_bottom core_right core_top
set lanes [instances_of dtu_lane]
lassign [macro_box [lindex $lanes 0]] south_left south_bottom south_right south_top
lassign [macro_box [lindex $lanes 1]] east_left
lassign [macro_box [lindex $lanes 2]] - north_bottom north_right north_top
set trunk_x [expr {($south_right + $east_left) / 2}]
set regions [dict create \
  band [list $core_left $core_bottom $core_right $south_bottom] \
  column [list $core_left $south_bottom $south_left $core_top] \
  middle [list $south_left $south_top $core_right $north_bottom] \
  south_channel [list $south_right $south_bottom $east_left $south_top] \
  north_channel [list $north_right $north_bottom $east_left $core_top]]
set taps [dict create \
  band [list $trunk_x [expr {($core_bottom + $south_bottom) / 2}]] \
  column [list [expr {$south_left - $lane_channel / 2}] [expr {($core_bottom + $south_bottom) / 2}]] \
  middle [list $trunk_x [expr {($south_top + $north_bottom) / 2}]] \
  south_channel [list $trunk_x [expr {($south_bottom + $south_top) / 2}]] \
  north_channel [list $trunk_x [expr {($north_bottom + $core_top) / 2}]]]

proc region_of {inst} {
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  dict for {name box} $::regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $name
    }
  }
  return [lindex [dict keys $::regions] 0]
}

# clock gates cloned for each region of their loads
# Synthesis gives one gate to each enable, and placement spreads the registers of some gates over two regions. Each
# gate moves to the middle of its loads in the region that holds most of them, and a clone takes the loads of each
# other region. Inner gates go first, so that an outer gate follows them and sees their clones as loads.
set gate_depths {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_depths [list [llength [gates_above [$inst findITerm CLK]]] $inst]
  }
}
set cloned 0
foreach entry [lsort -integer -decreasing -index 0 $gate_depths] {
  set gate [lindex $entry 1]
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set groups {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [region_of [$iterm getInst]] $iterm
    }
  }
  if {[dict size $groups] == 0} {
    continue
  }
  set largest [lindex [lsort -integer -decreasing -index 1 [lmap {name loads} $groups {list $name [llength $loads]}]] 0 0]
  dict for {name loads} $groups {
    set points [lmap iterm $loads {[$iterm getInst] getLocation}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {$name eq $largest} {
      $gate setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block [$gate getName]_${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr cloned
    puts [format "clock: %s cloned for %d loads in the %s" [$gate getName] [llength $loads] $name]
  }
}
puts "clock: $cloned gate clones"

# the trunk: a root buffer at the clock port and a chain of repeaters to each region's tap
set port_net [$block findNet [lindex [dict values $block_clocks] 0]]
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMax]]
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend root_loads [region_of [$iterm getInst]] $iterm
  }
}
set trunk_root [new_buffer clock_trunk_root $clock_root_buffer $port_net {*}$port_point]
set tap_nets {}
dict for {name loads} $root_loads {
  lassign [dict get $taps $name] x y
  set net [feed clock_tap_$name $clock_root_buffer $trunk_root $port_point [list [dbu $x] [dbu $y]]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "clock: %s tap at (%.1f, %.1f) um with %d loads" $name $x $y [llength $loads]]
}

# the builder makes a tree for each tap and each gate, none across a tap
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
# The builder splits its argument at spaces, so the names go in unquoted.
set clock_tree_options [list -clk_nets [join [list {*}$tap_nets {*}$gated_nets] " "]]
global_connect
estimate_parasitics -placement
