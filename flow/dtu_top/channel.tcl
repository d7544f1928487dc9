# the middle channel between the lane rows, from the west lanes' edge to the core's east edge, in database units
proc middle_channel_box {} {
  set block [ord::get_db_block]
  set lane_boxes [lmap lane [instances_of dtu_lane] {$lane getBBox}]
  set lane_bottoms [lsort -integer -unique [lmap box $lane_boxes {$box yMin}]]
  set lane_tops [lsort -integer -unique [lmap box $lane_boxes {$box yMax}]]
  if {[llength $lane_bottoms] != 2 || [llength $lane_tops] != 2} {
    error "middle channel: the lanes do not stand in two rows"
  }
  return [list [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]] [lindex $lane_tops 0] \
    [[$block getCoreArea] xMax] [lindex $lane_bottoms 1]]
}
