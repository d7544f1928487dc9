# area of the hold buffers that timing repair added after the first clock tree, against a share of the cell area
source flow/lib/common.tcl
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 8.0}]
if {![file exists $::env(ODB)]} {
  error "hold buffers: $::env(ODB) is missing"
}
read_db $::env(ODB)

# taps, end caps and fill are not cells of the design
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} {
  error "hold buffers: no standard cells in $::env(ODB)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 (%.2f%%)" $hold_count $hold_area $cell_area $share]
if {$share > $limit} {
  error [format "hold buffers: FAIL, %.2f%% against %.2f%%" $share $limit]
}
puts [format "hold buffers: PASS, %.2f%% against %.2f%%" $share $limit]
