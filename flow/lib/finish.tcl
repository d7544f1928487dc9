source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$design/layout.tcl
set corners {slow fast}
open_stage trim $corners

# fill in every gap of the rows, after routing so that no wire moves
filler_placement $fill_cells
check_placement -verbose
global_connect

# A net named as an instance, such as a memory's clock buffer and its output, loses its nodes in OpenSTA's SPEF reader.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# the database and DEF go out before extraction, which drops the router's patches
save_stage final
write_def $out/final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $out/final.v

# ASAP7 has one set of extraction rules, so the three corners' files are equal
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $out/final_$corner.spef
}

# figures on the extracted parasitics, each corner reading its own file
set ::clock_tree_built 1
read_mode func

# scan_en stays free as in placement, and its paths are timed in shift alone
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}
stage_report final $corners
