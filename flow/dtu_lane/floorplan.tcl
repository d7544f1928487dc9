# outline from the synthesized netlist
set areas [design_areas]
set scan_growth [expr {[dict get $areas flops] * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set placed_cells [expr {[dict get $areas cells] * (1 + $placement_growth) + $scan_growth}]
set core_area [expr {($placed_cells + [dict get $areas macros]) / $utilization}]
set die_height [expr {round([outline_height $core_area $aspect_ratio $core_margin] / $outline_grid_y) * $outline_grid_y}]
set die_width [expr {round($aspect_ratio * $die_height / $outline_grid_x) * $outline_grid_x}]
puts [format "outline: cells %.0f um2, %d flops add %.0f um2 as scan flops, %.0f%% for taps and repair, macros %.0f um2" \
  [dict get $areas cells] [dict get $areas flops] $scan_growth [expr {100 * $placement_growth}] [dict get $areas macros]]
puts [format "outline: %.0f um2 at %.0f%% gives a core of %.0f um2 and a die of %.2f x %.2f um" \
  [expr {$placed_cells + [dict get $areas macros]}] [expr {100 * $utilization}] $core_area $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [core_box] core_left core_bottom core_right core_top

# shell banks along the north edge, each with its pin channel on the west
set x $core_left
foreach bank [instances_of fakeregfile_64x64] {
  lassign [macro_size $bank] width height
  set x [expr {$x + $pin_channel}]
  place_macro $bank $x [expr {$core_top - $height}] R0
  lassign [macro_box $bank] left bottom right top
  clear_channel [expr {$left - $pin_channel}] [expr {$bottom - $macro_halo}] $left $core_top
  set x $right
}
set shell_row_end $x

# ray-state banks in columns of two at the north-east corner, the stack west of them
set x $core_right
set index 0
foreach state [instances_of fakeregfile_32x46] {
  lassign [macro_size $state] width height
  if {$index % 2 == 0} {
    if {$index > 0} {
      set x [expr {$left - $pin_channel}]
    }
    set column_top $core_top
  }
  place_macro $state [expr {$x - $width}] [expr {$column_top - $height}] R0
  lassign [macro_box $state] left bottom right top
  clear_channel [expr {$left - $pin_channel}] [expr {$bottom - $macro_halo}] $left $column_top
  set column_top $bottom
  incr index
}
set x [expr {$left - $pin_channel}]
foreach stack [instances_of fakeregfile_128x64] {
  lassign [macro_size $stack] width height
  place_macro $stack [expr {$x - $width}] [expr {$core_top - $height}] R0
  lassign [macro_box $stack] left bottom right top
  clear_channel [expr {$left - $pin_channel}] [expr {$bottom - $macro_halo}] $left $core_top
  set x [expr {$left - $pin_channel}]
}

# the scheduler between the two groups needs room for at least a column of cells
if {$x < $shell_row_end + 2 * $macro_halo} {
  error [format "floorplan: the north-east memories reach x %.2f, over the shell banks that end at %.2f" $x $shell_row_end]
}
puts [format "floorplan: %.2f um between the shell banks and the north-east memories" [expr {$x - $shell_row_end}]]
