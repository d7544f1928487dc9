set macro_masters {dtu_lane fakeram_256x128 fakeram7_64x256}
set blackbox_modules {dtu_lane}
set block_views {dtu_lane build/dtu_lane/views}

# synthesis
set rtl_memories {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64}
set clock_period 1111
set cell_flavours {R L SL}
set clock_gate_min_registers 4
set abc_load 3.898
set slvt_limit 0.35
# abc's own script maps the wide arithmetic of the transform in fewer levels and
# with a sixth fewer cells than the speed script, and leaves buffering to placement.
# Its delay target leaves about 300 ps of the period to wires, registers and margins.
# &synch2 gives the mapper its structural choices in place of &dch -f. The mapped
# depth is the same and the cells are 1,040 fewer. The network holds no registers,
# so retiming is left out.
set abc_delay 800
set abc_commands {
  strash
  &get -n
  &fraig -x
  &put
  scorr
  dc2
  strash
  &get -n
  &synch2
  &nf {D}
  &put
  buffer
  upsize {D}
  dnsize {D}
  stime -p
}

# floorplan
set aspect_ratio 1.6
set lane_channel 10.0
set column_width 56.0
set band_height 26.0
set buffer_channel 6.0
set band_density 0.55
set macro_halo 2.0
set tap_distance 25
set core_margin 2.16
set macro_grid_x 0.432
set macro_grid_y 0.048
set outline_grid_x 0.432
set outline_grid_y 2.16
set placement_growth 0.27
set strap_pitch 5.4
set min_layer M2
set max_layer M7
# The router gave M7 no capacity over the lanes, whose abstract obstructs M1 to M6, and put the north lanes'
# wires on M3 and M5 there (22,325 overflows). With M8 in its layer range at no capacity, M7 over a lane is open.
set grt_layer_above M8

# scan
set scan_chains 4
set scan_end_avoid "*sync*"

# placement
set place_density 0.70
# Ports and the triangle queue's pin edge drew the west column's cells into clusters that overflowed in global
# routing (1,510 overflows on a separate build).
set place_routability_driven 1
# link registers under the lanes' pins, and repair with room for the detours of global routing
set place_after_global flow/dtu_top/links.tcl
set link_offset 1.0
set place_slew_margin 20
