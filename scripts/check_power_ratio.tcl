source flow/lib/common.tcl
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 15.0}]
set odb $::env(ODB)
set work build/power/$design
set idle_vcd [expr {[info exists ::env(IDLE_VCD)] ? $::env(IDLE_VCD) : "$work/idle.vcd"}]
set full_vcd [expr {[info exists ::env(FULL_VCD)] ? $::env(FULL_VCD) : "$work/workload.vcd"}]
set scope [expr {$design eq "dtu_lane" ? "power_tb/dut/u_lane0" : "power_tb/dut"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

proc fail {text} {
  puts "power ratio: FAIL, $text"
  exit 1
}

foreach file [concat [list $odb $idle_vcd $full_vcd] $spef] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

read_db $odb
read_timing typical
source $platform_dir/setRC.tcl
set failures {}
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_mode func
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  read_spef $spef
  set warnings [regexp -all -inline -line {^.*not found.*$} [sta::redirect_string_end]]
  if {[llength $warnings] > 0} {
    puts "power ratio: [llength $warnings] nodes of $spef not read, for example: [lindex $warnings 0]"
    lappend failures "[llength $warnings] nodes of $spef not read"
  }
  set parasitics "extracted from $spef"
} else {
  read_mode func
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# standard cells only: the sum leaves out the macro and pad groups
proc cell_power {vcd} {
  read_vcd -scope $::scope $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    fail "no activity annotation read from $vcd: $annotation"
  }
  if {$annotated == 0 || $missing > 0.01 * ($annotated + $missing)} {
    fail "$vcd annotates $annotated pins and leaves $missing without activity"
  }
  report_power
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    fail "power of [llength $groups] figures, not 6 groups of 4"
  }
  set cells 0.0
  foreach group {1 2 3} {
    set cells [expr {$cells + [lindex $groups [expr {4 * $group + 3}]]}]
  }
  set leakage 0.0
  foreach group {1 2 3} {
    set leakage [expr {$leakage + [lindex $groups [expr {4 * $group + 2}]]}]
  }
  puts [format "power ratio: %s, %d pins annotated, %d not; standard cells %.3f mW, of it leakage %.3f mW" $vcd \
    $annotated $missing [expr {1e3 * $cells}] [expr {1e3 * $leakage}]]
  return $cells
}

set idle [cell_power $idle_vcd]
set full [cell_power $full_vcd]
if {$full <= 0} {
  fail "no standard-cell power under load"
}
set ratio [expr {100.0 * $idle / $full}]
set figures [format "%s in %s, parasitics %s, typical corner: idle %.3f mW, full %.3f mW, %.1f%% against at most %.0f%%" \
  $design $odb $parasitics [expr {1e3 * $idle}] [expr {1e3 * $full}] $ratio $limit]
if {$ratio > $limit} {
  lappend failures "ratio above the limit"
}
if {[llength $failures] > 0} {
  fail "$figures; [join $failures {; }]"
}
puts "power ratio: PASS, $figures"
