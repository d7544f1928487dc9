source flow/lib/common.tcl
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 35.0}]
set odb $::env(ODB)
if {![file exists $odb]} {
  puts "slvt share: FAIL, $odb is missing"
  exit 1
}
read_db $odb

# logic and tie cells by threshold flavour; taps, fill and macros are left out
set counts {R 0 L 0 SL 0}
set areas {R 0.0 L 0.0 SL 0.0}
set left_out {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr left_out [$master getType]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    puts "slvt share: FAIL, no threshold flavour in the name of $name ([$inst getName])"
    exit 1
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0 || $total_area <= 0} {
  puts "slvt share: FAIL, no standard cells in $odb"
  exit 1
}
foreach flavour {R L SL} {
  puts [format "slvt share: %-2s %6d cells (%5.1f%%) %10.1f um2 (%5.1f%%)" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts "slvt share: left out [join [lmap {type count} $left_out {format "%d %s" $count $type}] {, }]"

set count_share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
set figures [format "%s in %s, SLVT %.1f%% of %d cells and %.1f%% of %.1f um2 against %.0f%%" $design $odb $count_share \
  $total $area_share $total_area $limit]
if {$count_share > $limit || $area_share > $limit} {
  puts "slvt share: FAIL, $figures"
  exit 1
}
puts "slvt share: PASS, $figures"
