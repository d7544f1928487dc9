source flow/lib/common.tcl
source flow/lib/eco_names.tcl
# the routed stage to extract: route, or a round of the routed ECO stage
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
open_stage $stage slow
rename_instance_nets

# Extraction runs in a session of its own, because it drops the router's patches from the database it reads.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef.part
file rename -force $out/$stage.spef.part $out/$stage.spef
