# spread of the clock's late arrival over the register and memory clock pins of the ECO top and its four lanes,
# linked flat, at one corner, against the specification's skew limit
source flow/lib/platform.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 100.0}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/eco/dtu_top/final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/eco/dtu_top/final_$corner.spef"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/eco/dtu_lane/final.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "build/eco/dtu_lane/final_$corner.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "eco/dtu_top/dtu_top_$mode.sdc"}]
set memories {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {text} {
  puts "eco skew: FAIL, $text"
  exit 1
}

foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# the kit's suppression of STA-1212, in OpenSTA's own command
suppress_msg 1212

foreach library [concat [cell_libraries $corner {R L SL}] [macro_libraries $memories]] {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dtu_top
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq "" || [get_property [get_cells $lane] ref_name] ne "dtu_lane"} {
    fail "$lane is not an instance of dtu_lane in $top_netlist"
  }
}

# parasitics of the top, then of each lane at its own path; a node that the reader cannot place fails the check
proc read_parasitics {} {
  foreach pair [concat [list [list "" $::top_spef]] [lmap lane $::lanes {list $lane $::lane_spef}]] {
    lassign $pair path spef
    sta::redirect_string_begin
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    set warnings [regexp -all -inline -line {^Warning.*not found.*$} [sta::redirect_string_end]]
    if {[llength $warnings] > 0} {
      fail "[llength $warnings] nodes of $spef not read, for example [lindex $warnings 0]"
    }
  }
}
read_parasitics

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_parasitics

# late arrival at every register and memory clock pin, by level
set sinks {}
set unclocked {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  set group top
  regexp {^(u_lane[0-3])/} $name -> group
  dict lappend sinks $group [list $arrival $name]
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins without a clock arrival, for example [lindex $unclocked 0]"
}
foreach group [concat top $lanes] {
  if {![dict exists $sinks $group]} {
    fail "no clock pins of $group, so the hierarchy is not linked flat"
  }
}

set all {}
foreach group [concat top $lanes] {
  set pins [lsort -real -index 0 [dict get $sinks $group]]
  set all [concat $all $pins]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  puts [format "eco skew: %s %s %-7s %6d pins, %.1f to %.1f ps (mean %.1f)" $mode $corner $group [llength $pins] \
    [lindex $pins 0 0] [lindex $pins end 0] $mean]
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts "eco skew: earliest $earliest_pin, latest $latest_pin"
if {$skew > $limit} {
  fail [format "%s %s, %.1f ps over %d pins of the top and its lanes against %.1f ps" $mode $corner $skew \
    [llength $all] $limit]
}
puts [format "eco skew: PASS, %s %s, %.1f ps over %d pins of the top and its lanes against %.1f ps" $mode $corner \
  $skew [llength $all] $limit]
