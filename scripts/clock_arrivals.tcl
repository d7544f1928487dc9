# Late clock arrival of every register clock pin of a level at one corner, with the region tap above it, for
# comparing the tree stage's estimates with the routed extraction (scripts/clock_arrivals.py).
# DESIGN, STAGE (a stage database in build/DESIGN), CORNER, OUT; SPEF names an extraction to read, and without it
# the clock wires are estimated as the tree stage estimates them.
source flow/lib/common.tcl
source flow/$design/layout.tcl
set corner $::env(CORNER)
if {![file exists $out/$::env(STAGE).odb]} {
  error "clock arrivals: $out/$::env(STAGE).odb is missing"
}
open_stage $::env(STAGE) $corner
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer $clock_wire_layer
}
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)]} {
  estimate_parasitics -placement
}
set channel [open $::env(OUT).part w]
set count 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock arrivals: no arrival at [get_full_name $pin]"
  }
  # the region tap above the register, and the number of cells between them
  set tap none
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match clock_tap_* [$cell getName]] && ![string match *_repeater_* [$cell getName]]} {
      set tap [$cell getName]
    }
    incr depth
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  lassign [$inst getLocation] x y
  puts $channel [format "%s %.1f %s %d %.1f %.1f" [$inst getName] $arrival $tap $depth [microns $x] [microns $y]]
  incr count
}
close $channel
if {$count == 0} {
  error "clock arrivals: no register clock pins found"
}
file rename -force $::env(OUT).part $::env(OUT)
puts "clock arrivals: $count registers written to $::env(OUT)"
