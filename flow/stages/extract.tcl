source $::env(FLOW_ROOT)/flow/lib/flow.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own that
# writes nothing but the SPEF.
load_design $build/$::env(FLOW_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$::env(FLOW_EXTRACT_SPEF)
