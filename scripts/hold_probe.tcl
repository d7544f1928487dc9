# hold buffers that a tighter hold uncertainty adds to the tree stage, on a copy in memory
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$design/layout.tcl
set uncertainty $::env(HOLD_UNCERTAINTY)
set corners {slow fast}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$out/cts.odb"}]
if {![file exists $odb]} {
  error "hold probe: $odb is missing"
}
read_db $odb
read_timing $corners
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_clock_uncertainty -hold $uncertainty [all_clocks]
estimate_parasitics -placement

proc hold_share {} {
  set cell_area 0.0
  set hold_area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  return [list $count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
}

corner_figures "probe before" $corners
lassign [hold_share] count area cells share
puts [format "hold probe: before, %d buffers, %.1f of %.1f um2 (%.2f%%)" $count $area $cells $share]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
corner_figures "probe after" $corners
lassign [hold_share] count area cells share
puts [format "hold probe: %s ps hold uncertainty, %d buffers, %.1f of %.1f um2 (%.2f%%)" $uncertainty $count $area \
  $cells $share]
