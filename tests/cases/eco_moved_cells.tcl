# every 30th cell of the database one site east, 3.3% of the cells, for the moved-share check to fail on
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  if {[incr count] % 30 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
  }
}
write_db $::env(OUTPUT_ODB)
