source flow/lib/common.tcl
open_stage scan slow
read_mode func

# scan_en stays free in the flow so that repair buffers its tree, and its paths are timed in shift alone.
# sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# timing-driven global placement, routability-driven where the level asks for it
# The placer estimates routing with the global router, so a level that routes over blocks shows it the layer above.
set place_options {}
if {[info exists place_routability_driven]} {
  set_routing_layers -signal $min_layer-$grt_layer_above -clock $min_layer-$grt_layer_above
  set_global_routing_layer_adjustment $grt_layer_above 1.0
  set place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density $place_density
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# the level's own moves after global placement
if {[info exists place_after_global]} {
  source $place_after_global
}

# chains follow the placement
source scripts/scan_stitch.tcl

# port buffers, slew and load repair, then legal rows
estimate_parasitics -placement
buffer_ports
if {[info exists place_slew_margin]} {
  repair_design -slew_margin $place_slew_margin -cap_margin $place_slew_margin
} else {
  repair_design
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# figures at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

save_stage place
write_def $out/place.def
