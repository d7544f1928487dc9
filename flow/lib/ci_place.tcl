source flow/lib/common.tcl
set mode $::env(MODE)
open_stage place slow
read_mode $mode
estimate_parasitics -placement

set failures {}
proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

# every endpoint constrained, no loop, every register clocked
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup in $mode is not clean"
}
report_worst_slack -max
report_tns

if {$mode eq "func"} {
  set block [ord::get_db_block]

  # legal rows, and macros inside the core, on the grid and apart
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  lassign [core_box] core_left core_bottom core_right core_top
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      fail "macro [$inst getName] is not placed"
    }
    if {[microns [$box xMin]] < $core_left - 1e-6 || [microns [$box yMin]] < $core_bottom - 1e-6 ||
        [microns [$box xMax]] > $core_right + 1e-6 || [microns [$box yMax]] > $core_top + 1e-6} {
      fail "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "ci place: [llength $macros] macros checked"

  # every supply pin on a supply net, and each grid connected
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower $type] net"
      }
    }
  }
  puts "ci place: $supply_pins supply pins checked"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid $net: $message"
    } elseif {$message ne "" && !$message} {
      fail "check_power_grid $net found unconnected parts"
    }
  }
}

if {[llength $failures] > 0} {
  error "ci place: [llength $failures] checks failed in $mode"
}
puts "ci place: $mode clean"
