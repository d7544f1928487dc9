set macro_masters {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64}
set blackbox_modules {}
set block_views {}

# synthesis
set rtl_memories {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64}
set clock_period 1111
set cell_flavours {R L SL}
set clock_gate_min_registers 4
set abc_load 3.898
set slvt_limit 0.35
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_delay $clock_period

# floorplan
set utilization 0.54
set aspect_ratio 1.5
set macro_halo 2.0
set tap_distance 25
set core_margin 2.16
set pin_channel 5.0
set macro_grid_x 0.054
set macro_grid_y 0.048
set outline_grid_x 0.432
set outline_grid_y 2.16
set placement_growth 0.08
set strap_pitch 5.4
set min_layer M2
set max_layer M6

# scan
set scan_chains 8
set scan_end_avoid ""

# placement
set place_density 0.70

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
