# clock arrival at every register and memory clock pin of a routed lane, at one corner; with ARRIVALS_OUT it writes
# them, with BASE_ARRIVALS it judges them against the base revision's
source flow/lib/common.tcl
set corner $::env(CORNER)
set spef $out/final_$corner.spef

# The top's clock tree is balanced to the base lane's insertion delay and stays frozen in the ECO, so the ECO lane
# may move its mean insertion delay by 5 ps at most, half the ECO's added hold uncertainty, and no single pin by
# more than twice that.
set mean_limit 5.0
set pin_limit 10.0
set skew_growth_limit 5.0
set skew_limit 100.0

proc fail {text} {
  puts "eco lane clock: FAIL, $text"
  exit 1
}

foreach file [list $::env(ODB) $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_db $::env(ODB)
read_timing $corner
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

set arrivals [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no arrival at [get_full_name $pin] ($arrival)"
  }
  dict set arrivals [get_full_name $pin] $arrival
}
if {[dict size $arrivals] == 0} {
  fail "no register clock pins in $::env(ODB)"
}

proc figures {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
}
lassign [figures $arrivals] earliest latest mean skew
puts [format "eco lane clock: %s, %d pins, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps" $corner \
  [dict size $arrivals] $earliest $latest $mean $skew]

if {[info exists ::env(ARRIVALS_OUT)]} {
  set channel [open $::env(ARRIVALS_OUT).part w]
  dict for {pin arrival} $arrivals {
    puts $channel "$pin $arrival"
  }
  close $channel
  file rename -force $::env(ARRIVALS_OUT).part $::env(ARRIVALS_OUT)
  puts "eco lane clock: PASS, [dict size $arrivals] arrivals written to $::env(ARRIVALS_OUT)"
  exit
}
if {![info exists ::env(BASE_ARRIVALS)] || ![file exists $::env(BASE_ARRIVALS)]} {
  fail "the base revision's arrivals are not given or missing"
}

set base [dict create]
set channel [open $::env(BASE_ARRIVALS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    fail "unreadable line in $::env(BASE_ARRIVALS): $line"
  }
  dict set base {*}$line
}
close $channel
lassign [figures $base] base_earliest base_latest base_mean base_skew
puts [format "eco lane clock: %s base, %d pins, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps" $corner \
  [dict size $base] $base_earliest $base_latest $base_mean $base_skew]

set failures {}
set missing [lmap pin [dict keys $base] {expr {[dict exists $arrivals $pin] ? [continue] : $pin}}]
set added [lmap pin [dict keys $arrivals] {expr {[dict exists $base $pin] ? [continue] : $pin}}]
if {[llength $missing] > 0 || [llength $added] > 0} {
  lappend failures "[llength $missing] clock pins of the base missing and [llength $added] added"
}
set largest 0.0
set largest_pin ""
set over 0
dict for {pin arrival} $arrivals {
  if {![dict exists $base $pin]} {
    continue
  }
  set shift [expr {$arrival - [dict get $base $pin]}]
  if {abs($shift) > abs($largest)} {
    set largest $shift
    set largest_pin $pin
  }
  if {abs($shift) > $pin_limit} {
    incr over
  }
}
puts [format "eco lane clock: %s, mean insertion delay %+.1f ps, skew %+.1f ps, largest pin shift %+.1f ps at %s" \
  $corner [expr {$mean - $base_mean}] [expr {$skew - $base_skew}] $largest $largest_pin]
if {abs($mean - $base_mean) > $mean_limit} {
  lappend failures [format "mean insertion delay moved %+.1f ps against %.1f ps" [expr {$mean - $base_mean}] $mean_limit]
}
if {$over > 0} {
  lappend failures [format "%d pins moved more than %.1f ps" $over $pin_limit]
}
if {$skew - $base_skew > $skew_growth_limit || $skew > $skew_limit} {
  lappend failures [format "skew %.1f ps against the base's %.1f ps and %.1f ps" $skew $base_skew $skew_limit]
}
if {[llength $failures] > 0} {
  fail "$corner, [join $failures {; }]"
}
puts [format "eco lane clock: PASS, %s, insertion delay within %.1f ps of the base (mean) and %.1f ps (each pin), skew %.1f ps" \
  $corner $mean_limit $pin_limit $skew]
