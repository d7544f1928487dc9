# hold buffers added to the database until they make up 9% of its cell area, for the hold-buffer check to fail on
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && [$cell getType] eq "CORE"} {
    set area [expr {double([$cell getWidth]) * [$cell getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
set needed [expr {int(ceil((0.09 * $cell_area - $hold_area) / (0.91 * $buffer_area)))}]
for {set index 0} {$index < $needed} {incr index} {
  odb::dbInst_create $block $master hold_case_$index
}
puts "hold buffer case: $needed buffers added"
write_db $::env(OUTPUT_ODB)
