source flow/lib/flow.tcl

# EXTRACTION
# A session of its own: extraction leaves the router's patches in a form that a later detailed_route in the
# same session refuses (DRT-1010, a non-orthogonal wire).
read_db $build_dir/$::env(EXTRACT_STAGE).odb
source flow/lib/scan_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
