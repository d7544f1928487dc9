source flow/lib/common.tcl
set corner $::env(CORNER)
set output $::env(OUTPUT)

# either revision's final files, and for the top the lane's views of the same revision
set out $::env(FINAL)
if {[dict exists $block_views dtu_lane]} {
  dict set block_views dtu_lane $::env(LANE_VIEWS)
}
open_stage final $corner
read_spef $out/final_$corner.spef
file mkdir $output

# write_timing_model folds the clock port's driving cell into every arc, so the model is written without one
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# insertion delay from an ideal edge at clk, over every register and memory clock pin of this level
set arrivals {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  error "handoff views: no clock arrival at any register of $design"
}
set arrivals [lsort -real $arrivals]
puts [format "handoff views: %s %s, clock at %d register and memory pins from %.1f to %.1f ps, median %.1f ps" \
  $design $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
  [lindex $arrivals [expr {[llength $arrivals] / 2}]]]

write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib.part
file rename -force $output/${design}_$corner.lib.part $output/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef.part
  file rename -force $output/$design.lef.part $output/$design.lef
}
