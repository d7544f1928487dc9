source flow/lib/common.tcl
source flow/$design/layout.tcl
open_stage grt slow
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -droute_end_iter $route_end_iteration \
  -verbose 1

# antennas again on the real wires, and a new route for each repair
set antenna_nets [check_antennas -report_file $out/route_antennas.rpt]
puts "route: $antenna_nets nets break antenna rules"
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_end_iteration \
    -verbose 1
  set antenna_nets [check_antennas -report_file $out/route_antennas.rpt]
  puts "route: $antenna_nets nets break antenna rules after repair"
}

report_design_area
save_stage route
write_def $out/route.def
