source flow/lib/platform.tcl
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 15.0}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/dtu_top/final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/dtu_top/final_typical.spef"}]
set top_parasitics [expr {[info exists ::env(TOP_PARASITICS)] ? $::env(TOP_PARASITICS) : "extracted"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/dtu_lane/final.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "build/dtu_lane/final_typical.spef"}]
set idle_vcd [expr {[info exists ::env(IDLE_VCD)] ? $::env(IDLE_VCD) : "build/power/block/idle.vcd"}]
set full_vcd [expr {[info exists ::env(FULL_VCD)] ? $::env(FULL_VCD) : "build/power/block/workload.vcd"}]
set memories {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set shares [concat top $lanes]

set failures {}
proc fail {text} {
  puts "block power: FAIL, $text"
  exit 1
}

# a tool error ends the check with a FAIL line of its own
proc tool {args} {
  if {[catch {uplevel 1 $args} result]} {
    fail "[lindex $args 0]: $result"
  }
  return $result
}

foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $idle_vcd $full_vcd] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {$top_parasitics ni {extracted estimated}} {
  fail "TOP_PARASITICS is $top_parasitics, not extracted or estimated"
}

# the kit's suppression of STA-1212, in OpenSTA's own command
suppress_msg 1212

# cells and memories at the typical corner, the lane linked from its netlist four times
foreach library [concat [cell_libraries typical {R L SL}] [macro_libraries $memories]] {
  tool read_liberty $library
}
tool read_verilog $lane_netlist
tool read_verilog $top_netlist
tool link_design dtu_top
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq "" || [get_property [get_cells $lane] ref_name] ne "dtu_lane"} {
    fail "$lane is not an instance of dtu_lane in $top_netlist"
  }
}

tool source constraints/dtu_top_func.sdc
set_propagated_clock [all_clocks]

# parasitics of the top, then of each lane at its own path
foreach share $shares {
  sta::redirect_string_begin
  if {$share eq "top"} {
    set spef $top_spef
    set code [catch {read_spef $spef} result]
  } else {
    set spef $lane_spef
    set code [catch {read_spef -path $share $spef} result]
  }
  set warnings [regexp -all -inline -line {^.*not found.*$} [sta::redirect_string_end]]
  if {$code} {
    fail "read_spef $spef for $share: $result"
  }
  if {[llength $warnings] > 0} {
    puts "block power: [llength $warnings] nodes of $spef not read for $share, for example: [lindex $warnings 0]"
    lappend failures "[llength $warnings] nodes of $spef not read for $share"
  }
}

proc share_of {pin} {
  if {[regexp {^(u_lane[0-3])/} $pin -> lane]} {
    return $lane
  }
  return top
}

# Each share must be annotated on its own, because a lane missing from the dump would hide among the
# block's 900,000 pins.
proc annotate {vcd} {
  tool read_vcd -scope power_tb/dut $vcd
  sta::redirect_string_begin
  tool report_activity_annotation -report_annotated -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  set counts [dict create]
  foreach share $::shares {
    dict set counts $share [list 0 0]
  }
  set section ""
  foreach line $lines {
    if {[regexp {^(Annotated|Unannotated) pins:} $line -> section]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {$section eq "" || [llength $words] == 0} {
      continue
    }
    set share [share_of [lindex $words end]]
    lassign [dict get $counts $share] annotated missing
    if {$section eq "Annotated"} {
      incr annotated
    } else {
      incr missing
    }
    dict set counts $share [list $annotated $missing]
  }
  set figures {}
  foreach share $::shares {
    lassign [dict get $counts $share] annotated missing
    lappend figures "$share $annotated of [expr {$annotated + $missing}]"
    if {$annotated == 0 || $missing > 0.01 * ($annotated + $missing)} {
      fail "$vcd annotates $annotated pins of $share and leaves $missing without activity"
    }
  }
  puts "block power: $vcd annotates [join $figures {, }]"
}

# standard cells of the block from the design's groups, each lane as its instance less its memories
proc share_power {} {
  set scene [sta::cmd_scene]
  tool report_power
  set groups [sta::design_power $scene]
  if {[llength $groups] != 24} {
    fail "power of [llength $groups] figures, not 6 groups of 4"
  }
  set block 0.0
  set leakage 0.0
  foreach group {1 2 3} {
    set block [expr {$block + [lindex $groups [expr {4 * $group + 3}]]}]
    set leakage [expr {$leakage + [lindex $groups [expr {4 * $group + 2}]]}]
  }
  set power [dict create block $block]
  set lanes_total 0.0
  foreach lane $::lanes {
    set cells [lindex [sta::instance_power [get_cells $lane] $scene] 3]
    foreach memory [get_cells -quiet -filter "ref_name =~ fake*" $lane/*] {
      set cells [expr {$cells - [lindex [sta::instance_power $memory $scene] 3]}]
    }
    dict set power $lane $cells
    set lanes_total [expr {$lanes_total + $cells}]
  }
  dict set power top [expr {$block - $lanes_total}]
  dict set power leakage $leakage
  return $power
}

proc report_shares {activity power} {
  set figures [lmap share $::shares {format "%s %.3f" $share [expr {1e3 * [dict get $power $share]}]}]
  puts [format "block power: %s, standard cells %.3f mW, of it leakage %.3f mW; %s mW" $activity \
    [expr {1e3 * [dict get $power block]}] [expr {1e3 * [dict get $power leakage]}] [join $figures {, }]]
}

# clock source of a pin through buffers and inverters: an ICG instance, clk for the port, or empty for data
proc clock_root {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set name [get_full_name $net]
  if {[dict exists $::roots $name]} {
    return [dict get $::roots $name]
  }
  set root ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    if {[lsearch -exact [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}] clk] >= 0} {
      set root clk
    }
  } elseif {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set root [get_full_name $cell]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set root [clock_root [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
    }
  }
  dict set ::roots $name $root
  return $root
}

proc unit_of {register} {
  foreach {pattern unit} {
    ^u_transform "ray transform" ^u_(ray|tri)_ingest ingest ^u_dispatcher dispatcher ^g_link "dispatch links"
    ^u_table "completion table" ^g_channel "shell channels" ^u_merge "candidate merge" ^u_lane_clock "lane clock"
  } {
    if {[regexp $pattern $register]} {
      return $unit
    }
  }
  return "top module registers"
}

# The top's own cells in the idle run, each register by its unit, a clock gate and the tree below it by the
# unit of the registers they drive, and a register or buffer on clk with no gate above it in rows of their own.
# The balancing chains (clock_raise_*) and the memories' clock branches (memory_clock_*) are kept apart from
# the rest of the tree above the gates.
proc idle_breakdown {} {
  set scene [sta::cmd_scene]
  set ::roots [dict create]
  set rows [dict create]
  set gate_units [dict create]
  set others {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in [concat $::memories dtu_lane] || [string match TAPCELL* $master]} {
      continue
    }
    set name [get_full_name $cell]
    set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock eq "" || [string match ICG* $master]} {
      lappend others $cell
      continue
    }
    set root [clock_root $clock]
    if {$root eq "clk"} {
      set row "ungated registers"
    } elseif {$root ne ""} {
      set row [unit_of $name]
      dict lappend gate_units $root $row
    } else {
      set row "registers without a clock"
    }
    dict lappend rows $row [list registers [sta::instance_power $cell $scene]]
  }
  foreach cell $others {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set root $name
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set root [clock_root [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
    } else {
      set root ""
    }
    if {$root eq "clk" && [string match clock_raise_* $name]} {
      set row "clock delay chains above the gates"
    } elseif {$root eq "clk" && [string match memory_clock_* $name]} {
      set row "memory clock branches"
    } elseif {$root eq "clk"} {
      set row "clock tree above the gates"
    } elseif {$root eq ""} {
      set row "other logic"
    } elseif {[dict exists $gate_units $root]} {
      set votes [dict create]
      foreach unit [dict get $gate_units $root] {
        dict incr votes $unit
      }
      set row [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      set row "clock gates with no register below"
    }
    dict lappend rows $row [list gates [sta::instance_power $cell $scene]]
  }

  set total 0.0
  set table {}
  dict for {row entries} $rows {
    set figures [dict create registers 0.0 gates 0.0 leakage 0.0 count 0]
    foreach entry $entries {
      lassign $entry kind power
      dict set figures $kind [expr {[dict get $figures $kind] + [lindex $power 3]}]
      dict set figures leakage [expr {[dict get $figures leakage] + [lindex $power 2]}]
      dict incr figures count
    }
    set sum [expr {[dict get $figures registers] + [dict get $figures gates]}]
    set total [expr {$total + $sum}]
    lappend table [list $row $sum $figures]
  }
  foreach line [lsort -real -decreasing -index 1 $table] {
    lassign $line row sum figures
    puts [format "block power: top idle, %-36s %6d cells, registers %.3f mW, other cells %.3f mW, total %.3f mW, leakage %.3f mW, %.1f%%" \
      $row [dict get $figures count] [expr {1e3 * [dict get $figures registers]}] [expr {1e3 * [dict get $figures gates]}] \
      [expr {1e3 * $sum}] [expr {1e3 * [dict get $figures leakage]}] [expr {100.0 * $sum / $total}]]
  }
  return $total
}

annotate $idle_vcd
set idle [share_power]
report_shares idle $idle
set breakdown [idle_breakdown]
if {abs($breakdown - [dict get $idle top]) > 0.005 * [dict get $idle top]} {
  lappend failures [format "the top's idle by unit adds up to %.3f mW, not %.3f" [expr {1e3 * $breakdown}] \
    [expr {1e3 * [dict get $idle top]}]]
}

annotate $full_vcd
set full [share_power]
report_shares full $full
foreach share [concat block $shares] {
  if {[dict get $full $share] <= 0} {
    fail "no standard-cell power under load in $share"
  }
}

set ratios {}
foreach share $shares {
  lappend ratios [format "%s %.3f of %.3f mW (%.1f%%)" $share [expr {1e3 * [dict get $idle $share]}] \
    [expr {1e3 * [dict get $full $share]}] [expr {100.0 * [dict get $idle $share] / [dict get $full $share]}]]
}
set ratio [expr {100.0 * [dict get $idle block] / [dict get $full block]}]
set figures [format "dtu_top with four dtu_lane, top %s with %s parasitics from %s, lanes %s with %s, typical corner: idle %.3f mW, full %.3f mW, %.1f%% against at most %.0f%%; %s" \
  $top_netlist $top_parasitics $top_spef $lane_netlist $lane_spef [expr {1e3 * [dict get $idle block]}] \
  [expr {1e3 * [dict get $full block]}] $ratio $limit [join $ratios {, }]]
if {$ratio > $limit} {
  lappend failures "ratio above the limit"
}
if {[llength $failures] > 0} {
  fail "$figures; [join $failures {; }]"
}
puts "block power: PASS, $figures"
