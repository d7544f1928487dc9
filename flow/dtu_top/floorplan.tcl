# the lane array, the west column and the south band fix the outline
set lanes [instances_of dtu_lane]
set buffers [instances_of fakeram_256x128]
set queues [instances_of fakeram7_64x256]
lassign [macro_size [lindex $lanes 0]] lane_width lane_height
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
lassign [macro_size [lindex $queues 0]] queue_width queue_height

set core_width [expr {$column_width + $lane_channel + 2 * $lane_width + $lane_channel}]
set core_height [expr {$band_height + 2 * $lane_height + $lane_channel}]
set column_height [expr {$buffer_height + [llength $queues] * $queue_height + 2 * $macro_halo}]
set core_height [expr {max($core_height, $column_height)}]
puts [format "outline: lanes %.2f x %.2f um, array %.2f x %.2f um with %.1f um channels" \
  $lane_width $lane_height [expr {2 * $lane_width + $lane_channel}] [expr {2 * $lane_height + $lane_channel}] $lane_channel]

# the top's own cells fill the band, the column and the channels at no more than the band density
set areas [design_areas]
set scan_growth [expr {[dict get $areas flops] * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set placed_cells [expr {[dict get $areas cells] * (1 + $placement_growth) + $scan_growth}]
set free_needed [expr {$placed_cells / $band_density}]
set free [expr {$core_width * $core_height - [dict get $areas macros]}]
if {$free < $free_needed} {
  set core_height [expr {$core_height + ($free_needed - $free) / $core_width}]
}
puts [format "outline: cells %.0f um2 with scan and repair need %.0f um2 beside the macros at %.0f%% density" \
  $placed_cells $free_needed [expr {100 * $band_density}]]

# the 1.6:1 outline takes any extra height into the band and any extra width into the column
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {$die_width > $aspect_ratio * $die_height} {
  set die_height [expr {$die_width / $aspect_ratio}]
} else {
  set die_width [expr {$die_height * $aspect_ratio}]
}
set die_height [expr {ceil($die_height / $outline_grid_y) * $outline_grid_y}]
set die_width [expr {round($die_height * $aspect_ratio / $outline_grid_x) * $outline_grid_x}]
puts [format "outline: die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [core_box] core_left core_bottom core_right core_top

# lanes 0 to 3 in a 2 x 2 array at the north-east, south-west first, all R0
set east_x [expr {$core_right - $lane_width}]
set west_x [expr {$east_x - $lane_channel - $lane_width}]
set north_y [expr {$core_top - $lane_height}]
set south_y [expr {$north_y - $lane_channel - $lane_height}]
foreach lane $lanes x [list $west_x $east_x $west_x $east_x] y [list $south_y $south_y $north_y $north_y] {
  place_macro $lane $x $y R0
}
lassign [macro_box [lindex $lanes 0]] left band_top
puts [format "floorplan: band %.2f um high, column %.2f um wide" [expr {$band_top - $core_bottom}] [expr {$left - $lane_channel - $core_left}]]

# ray buffer at the top of the column, the two macros facing each other across their pin channel
set column_right [expr {[lindex [macro_box [lindex $lanes 0]] 0] - $lane_channel}]
set x [expr {$column_right - [llength $buffers] * $buffer_width - ([llength $buffers] - 1) * $buffer_channel}]
set orient MY
foreach buffer $buffers {
  place_macro $buffer $x [expr {$core_top - $buffer_height}] $orient
  set x [expr {$x + $buffer_width + $buffer_channel}]
  set orient R0
}
lassign [macro_box [lindex $buffers 0]] left bottom right top
clear_channel $right [expr {$bottom - $macro_halo}] [expr {$right + $buffer_channel}] $core_top

# triangle queue stacked at the bottom of the column, pins facing east
set y $core_bottom
foreach queue $queues {
  place_macro $queue $core_left $y MY
  lassign [macro_box $queue] left bottom right top
  set y $top
}

# no cells along the queue's pin edge, where about 1,040 pins leave east on M4
lassign [macro_box [lindex $queues 0]] left queue_bottom right
clear_channel $right $queue_bottom [expr {$right + $macro_halo + $buffer_channel}] [expr {$top + $macro_halo}]

# the middle channel kept out of global placement
# On the top's global route (build of commit cab54b7's scripts), 1,408 of the 1,748 overflows after the first repair
# round lay in the 10 um channel between the lane rows, on nets of the transform and the dispatcher that global
# placement had put there (343 of the transform's registers took a clock branch of their own there), beside the
# north lanes' links and the wires that drop to their pins (runs/top_route.rst). The channel is a hard blockage until
# the place stage's links.tcl takes it away, after global placement and before it moves the north lanes' link
# registers in, so that legalisation, the tree and repair may still use it. Rows and taps are not cut by it.
source flow/dtu_top/channel.tcl
odb::dbBlockage_create [ord::get_db_block] {*}[middle_channel_box]
lassign [lmap value [middle_channel_box] {microns $value}] left bottom right top
puts [format "floorplan: middle channel from %.2f to %.2f um east and %.2f to %.2f um north, kept out of global\
  placement" $left $right $bottom $top]
