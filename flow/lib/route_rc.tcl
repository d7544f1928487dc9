source flow/lib/common.tcl
source flow/lib/eco_names.tcl
open_stage route slow
rename_instance_nets

# Extraction runs in a session of its own, because it drops the router's patches from the database it reads.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef.part
file rename -force $out/route.spef.part $out/route.spef
