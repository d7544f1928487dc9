# The held route test's bad input: a routed signal net is given a piece of M3 wire across a held clock net's M3
# segment, a short that the rule check must find between a clock and a signal net and the cleanup must route away.
# Reads CASE_IN and writes CASE_OUT.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set path_itr [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set target ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {$target eq "" && [$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M3" && [[$shape getBox] dy] >= 500} {
        set target [list $net [$shape getBox]]
        break
      }
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  error "held route case: no held M3 segment of 0.5 um or more"
}
lassign $target clock_net box
set signal_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    set signal_net $net
    break
  }
}
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set piece [odb::dbNet_create $block held_route_case_piece]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $piece]
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - 100}]
$encoder addPoint $x [expr {$y + 100}]
$encoder end
[$signal_net getWire] append [$piece getWire]
odb::dbNet_destroy $piece
puts "held route case: [$signal_net getName] given M3 wire across [$clock_net getName] at ($x, $y)"
write_db $::env(CASE_OUT)
