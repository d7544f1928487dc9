# area of the hold buffers before and after the ECO, the base revision's included, against a share of the cell area;
# cells count as in check_hold_buffers.tcl
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 8.0}]

proc fail {text} {
  puts "eco hold buffers: FAIL, $text"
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

# cell and hold-buffer area, taps, end caps, ties and fill left out, and the names of the hold buffers
proc hold_area {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$file holds no design"
  }
  set block [$chip getBlock]
  set units [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      lappend names [$inst getName]
    }
  }
  if {$cell_area <= 0} {
    fail "no standard cells in $file"
  }
  return [list $cell_area $hold_area $names]
}

lassign [hold_area $::env(BASE_ODB)] base_cells base_hold base_names
lassign [hold_area $::env(ECO_ODB)] eco_cells eco_hold eco_names
set base_share [expr {100.0 * $base_hold / $base_cells}]
set eco_share [expr {100.0 * $eco_hold / $eco_cells}]
set before [dict create]
foreach name $base_names {
  dict set before $name 1
}
set added [llength [lmap name $eco_names {expr {[dict exists $before $name] ? [continue] : $name}}]]
puts [format "eco hold buffers: base %d cells, %.1f um2 of %.1f um2 (%.2f%%) in %s" [llength $base_names] $base_hold \
  $base_cells $base_share $::env(BASE_ODB)]
puts [format "eco hold buffers: ECO %d cells (%d added), %.1f um2 of %.1f um2 (%.2f%%) in %s" [llength $eco_names] \
  $added $eco_hold $eco_cells $eco_share $::env(ECO_ODB)]
if {$eco_share >= $limit} {
  fail [format "%.2f%% against under %.2f%%" $eco_share $limit]
}
puts [format "eco hold buffers: PASS, %.2f%% against under %.2f%%" $eco_share $limit]
