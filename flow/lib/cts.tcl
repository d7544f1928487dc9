source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$design/layout.tcl
set corners {slow fast}
open_stage place $corners
read_mode func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# one tie cell for each load
# Synthesis leaves a single tie cell of each kind, whose net runs across the lane to every memory's write mask.
foreach port $tie_cells {
  repair_tie_fanout -separation $tie_separation $port
}

# the tree, with clock wires estimated on the layer they are routed on
set_wire_rc -clock -layer $clock_wire_layer
source flow/lib/clock.tcl

# The builder drives the memories' clock pins from buffers over the memories, whose nearest rows lie 30 um away,
# beyond the legalizer's default reach.
detailed_placement -max_displacement $clock_displacement

# port budgets follow the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
corner_figures "cts before repair" $corners
report_clock_skew -setup
report_clock_latency

# setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_report cts $corners
save_stage cts
