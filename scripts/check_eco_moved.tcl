# share of the base revision's cells that the ECO moved, with what it added and resized and where
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 2.0}]

proc fail {text} {
  puts "moved cells: FAIL, $text"
  exit 1
}

foreach name {BASE_ODB ECO_ODB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$::env($name) is missing"
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$file holds no design"
  }
  return [$chip getBlock]
}

# fill, taps and end caps are not cells of the design
proc design_cell {master} {
  return [expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && ![string match ENDCAP* [$master getType]]}]
}

set base [open_block $::env(BASE_ODB)]
set eco [open_block $::env(ECO_ODB)]
set units [$eco getDbUnitsPerMicron]

# a grid of four by four tiles over the core, for where the changes lie
set core [$eco getCoreArea]
set columns 4
set rows 4
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
proc tile_of {inst} {
  lassign [$inst getLocation] x y
  set column [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::tile_width)))}]
  set row [expr {min($::rows - 1, max(0, int(($y - [$::core yMin]) / $::tile_height)))}]
  return [list $column $row]
}

set existing 0
set moved {}
set removed {}
set resized 0
set frozen_changed {}
set largest 0.0
set tiles [dict create]
foreach inst [$base getInsts] {
  set master [$inst getMaster]
  if {![design_cell $master]} {
    continue
  }
  incr existing
  set name [$inst getName]
  set now [$eco findInst $name]
  if {$now eq "NULL"} {
    lappend removed $name
    continue
  }
  set was_resized [expr {[[$now getMaster] getName] ne [$master getName]}]
  if {$was_resized} {
    incr resized
    dict lappend tiles [tile_of $now] resized
  }
  lassign [$inst getLocation] x0 y0
  lassign [$now getLocation] x1 y1
  set was_moved [expr {$x0 != $x1 || $y0 != $y1 || [$inst getOrient] ne [$now getOrient]}]
  if {$was_moved} {
    lappend moved $name
    dict lappend tiles [tile_of $now] moved
    set largest [expr {max($largest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($units))}]
  }
  if {[$master isBlock] && ($was_moved || $was_resized)} {
    lappend frozen_changed $name
  }
}
if {$existing == 0} {
  fail "no cells in $::env(BASE_ODB)"
}

set added 0
set added_masters [dict create]
foreach inst [$eco getInsts] {
  if {![design_cell [$inst getMaster]] || [$base findInst [$inst getName]] ne "NULL"} {
    continue
  }
  incr added
  dict incr added_masters [[$inst getMaster] getName]
  dict lappend tiles [tile_of $inst] added
}

# changes by tile, from the south-west corner of the core
set tile_width_um [expr {$tile_width / $units}]
set tile_height_um [expr {$tile_height / $units}]
puts [format "moved cells: tiles of %.1f x %.1f um, counted from the core's south-west corner" $tile_width_um $tile_height_um]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "moved cells: y %6.1f um" [expr {$row * $tile_height_um}]]
  for {set column 0} {$column < $columns} {incr column} {
    set changes [expr {[dict exists $tiles [list $column $row]] ? [dict get $tiles [list $column $row]] : {}}]
    append line [format "  %4d added %4d resized %4d moved" [llength [lsearch -all $changes added]] \
      [llength [lsearch -all $changes resized]] [llength [lsearch -all $changes moved]]]
  }
  puts $line
}
set masters [lsort -stride 2 -index 1 -integer -decreasing $added_masters]
puts "moved cells: added masters [lrange $masters 0 11]"

set share [expr {100.0 * [llength $moved] / $existing}]
puts [format "moved cells: %d cells in %s, %d added, %d resized, %d moved (%.2f%%), %d removed, largest move %.3f um" \
  $existing $::env(BASE_ODB) $added $resized [llength $moved] $share [llength $removed] $largest]
if {[llength $moved] > 0} {
  puts "moved cells: for example [lrange $moved 0 4]"
}

set failures {}
if {$share > $limit} {
  lappend failures [format "%.2f%% of the cells moved against %.2f%%" $share $limit]
}
if {[llength $removed] > 0} {
  lappend failures "[llength $removed] cells removed, for example [lindex $removed 0]"
}
if {[llength $frozen_changed] > 0} {
  lappend failures "[llength $frozen_changed] macros moved or changed, for example [lindex $frozen_changed 0]"
}
if {[llength $failures] > 0} {
  fail [join $failures {; }]
}
puts [format "moved cells: PASS, %.2f%% against %.2f%%, no cell removed and no macro moved" $share $limit]
