# The gcd example's routed database: every third signal net loses its wires and is routed again globally, the rest
# become clock nets with their wires, to be held
read_db $::env(ROUTED)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
set count 0
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[incr count] % 3 == 0} {
    odb::dbWire_destroy [$net getWire]
  } else {
    lappend held $net
  }
}
global_route -end_incremental -allow_congestion
pin_access
foreach net $held {
  $net setSigType CLOCK
}
puts "prepare: [expr {$count - [llength $held]}] signal nets to route, [llength $held] held as clock nets"
write_db $::env(WORK)/held.odb
write_def $::env(WORK)/held.def
