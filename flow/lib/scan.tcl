source flow/lib/common.tcl
open_stage floorplan slow

source scripts/scan_swap.tcl

save_stage scan
