# spread of the clock's late arrival over every register and memory clock pin of a routed lane, at one corner,
# against the specification's skew limit; clock gates are not sinks and are left out
source flow/lib/common.tcl
set corner $::env(CORNER)
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 100.0}]
set spef $out/final_$corner.spef
foreach file [list $::env(ODB) $spef] {
  if {![file exists $file]} {
    error "skew: $file is missing"
  }
}

read_db $::env(ODB)
read_timing $corner
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

set sinks {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "skew: no arrival at [get_full_name $pin] ($arrival)"
  }
  lappend sinks [list $arrival [get_full_name $pin]]
}
if {[llength $sinks] == 0} {
  error "skew: no register clock pins found"
}
set sinks [lsort -real -index 0 $sinks]
set memories [lmap sink $sinks {expr {[string match *u_ram/* [lindex $sink 1]] ? [lindex $sink 0] : [continue]}}]
if {[llength $memories] > 0} {
  puts [format "skew: %d memory clock pins from %.1f to %.1f ps" [llength $memories] [lindex $memories 0] \
    [lindex $memories end]]
}
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set spread [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
report_clock_skew -setup
report_clock_skew -hold
puts [format "skew: %s, %d sinks, insertion delay %.1f to %.1f ps (mean %.1f)" $corner [llength $sinks] $earliest \
  $latest $mean]
puts "skew: earliest $earliest_pin, latest $latest_pin"
if {$spread > $limit} {
  error [format "skew: FAIL, %.1f ps at %s against %.1f ps" $spread $corner $limit]
}
puts [format "skew: PASS, %.1f ps at %s against %.1f ps" $spread $corner $limit]
