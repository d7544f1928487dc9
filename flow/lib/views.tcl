source flow/lib/common.tcl
set corner $::env(CORNER)
open_stage final $corner
read_spef $out/final_$corner.spef
file mkdir $out/views

# write_timing_model folds the clock port's driving cell into every arc, so the view is written without one
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib.part
file rename -force $out/views/${design}_$corner.lib.part $out/views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef.part
  file rename -force $out/views/$design.lef.part $out/views/$design.lef
}
