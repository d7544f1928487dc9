source flow/lib/common.tcl

read_physical
read_timing slow
read_verilog $out/synth.v
link_design $design
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

source flow/$design/floorplan.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$design/pdn.tcl
source flow/$design/pins.tcl

report_design_area
save_stage floorplan
