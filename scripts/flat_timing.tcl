source flow/lib/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/dtu_top/final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/dtu_top/final_$corner.spef"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/dtu_lane/final.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "build/dtu_lane/final_$corner.spef"}]
set memories {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

set failures {}
proc fail {text} {
  puts "flat timing: FAIL, $text"
  exit 1
}

foreach file [list $top_netlist $lane_netlist] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# the kit's suppression of STA-1212, in OpenSTA's own command
suppress_msg 1212

# cells of the corner and the memories' typical view; the lane is linked from its netlist, not its timing model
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

# parasitics of the top, then of each lane copy at its own path; a node that the reader cannot place is counted
proc read_parasitics {} {
  set missing {}
  set dropped {}
  foreach pair [concat [list [list "" $::top_spef]] [lmap lane $::lanes {list $lane $::lane_spef}]] {
    lassign $pair path spef
    if {![file exists $spef] || [file size $spef] == 0} {
      lappend missing $spef
      continue
    }
    sta::redirect_string_begin
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    set warnings [regexp -all -inline -line {^Warning.*not found.*$} [sta::redirect_string_end]]
    if {[llength $warnings] > 0} {
      dict set dropped $spef [llength $warnings]
      set ::spef_example [lindex $warnings 0]
    }
  }
  return [list [lsort -unique $missing] $dropped]
}
read_parasitics

# the top's constraints, with the lane's own derate for its memories
set ::clock_tree_built 1
source constraints/dtu_top_$mode.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeregfile_128x64}]
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the first reading, and OpenSTA times those nets wrongly until the parasitics are
# read again. The first reading is still needed for the mean clock arrival that the SDC's port budgets start from.
lassign [read_parasitics] missing dropped
if {[llength $missing] > 0} {
  lappend failures "no parasitics from [join $missing {, }], wires left without delay"
}
dict for {spef count} $dropped {
  puts "flat timing: $count nodes of $spef not read, for example: $::spef_example"
  lappend failures "$count nodes of $spef not read"
}

# OpenSTA stops the clock at a clock gate whose SE is held at 1, so shift holds scan_en at the scan flops alone, as
# the flow does
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

# worst slack and total negative slack
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
foreach {kind delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $kind slack ($slack)"
  }
  puts [format "flat timing: %s %s %s worst slack %.1f ps, TNS %.1f ps" $mode $corner $kind $slack $tns]
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps" $kind $slack]
  }
}

# each lane's clk_en into its root clock gate
foreach lane $lanes {
  set pin [get_pins $lane/clk_en]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $pin -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $kind path through $lane/clk_en"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "flat timing: %s %s %s/clk_en %s slack %.1f ps, %s to %s" $mode $corner $lane $kind $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend failures [format "%s/clk_en %s slack %.1f ps" $lane $kind $slack]
    }
  }
}
report_checks -path_delay max -through [get_pins u_lane0/clk_en] -format full_clock_expanded -digits 1

# late clock arrival at every register and memory clock pin, top and lanes together
set sinks {}
set unclocked {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend sinks [list $arrival [get_full_name $pin]]
}
if {[llength $unclocked] > 0} {
  puts "flat timing: [llength $unclocked] register clock pins without a clock arrival, for example [lindex $unclocked 0]"
  lappend failures "[llength $unclocked] registers without a clock"
}
set lane_sinks [llength [lsearch -all -regexp [lmap sink $sinks {lindex $sink 1}] {^u_lane[0-3]/}]]
if {$lane_sinks == 0 || $lane_sinks == [llength $sinks]} {
  fail "clock pins of $lane_sinks lane registers among [llength $sinks], so the hierarchy is not linked flat"
}
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set skew [expr {$latest - $earliest}]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts [format "flat timing: %s %s clock arrival %.1f to %.1f ps over %d sinks, %d of them in the lanes, skew %.1f ps" \
  $mode $corner $earliest $latest [llength $sinks] $lane_sinks $skew]
puts "flat timing: earliest $earliest_pin, latest $latest_pin"
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps against %.1f" $skew $skew_limit]
}

if {[llength $failures] > 0} {
  fail "$mode $corner: [join $failures {; }]"
}
puts "flat timing: PASS, $mode $corner, every slack at least zero and skew within $skew_limit ps"
