# rays beside the ray buffer and triangles beside the queue on the west edge, candidates at the band's east end
lassign [macro_box [lindex [instances_of fakeram_256x128] 0]] left buffer_bottom right buffer_top
lassign [macro_box [lindex [instances_of fakeram7_64x256] 0]] left queue_bottom
lassign [macro_box [lindex [instances_of fakeram7_64x256] end]] left bottom right queue_top
lassign [macro_box [lindex [instances_of dtu_lane] 0]] left band_top
set_io_pin_constraint -pin_names {ray_valid ray_ready ray_data*} -region left:$buffer_bottom-$buffer_top
set_io_pin_constraint -pin_names {tri_valid tri_ready tri_data*} -region left:$queue_bottom-$queue_top
set_io_pin_constraint -pin_names {cand_valid cand_ready cand_data*} -region right:0-$band_top

# the clock port under the channel between the lane columns, where the trunk starts
lassign [macro_box [lindex [instances_of dtu_lane] 1]] east_left
lassign [macro_box [lindex [instances_of dtu_lane] 0]] - - south_right
place_pin -pin_name clk -layer M5 -location [list [expr {($south_right + $east_left) / 2}] 0] -pin_size {0.024 0.084} \
  -force_to_die_boundary

# reset and scan from the south, below the band
set_io_pin_constraint -pin_names {rst_n scan_en scan_in* scan_out*} -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
