source flow/setup.tcl
load_stage $out/8_eco.odb

# the ECO's routed result, extracted in a session of its own so that no edit of this session can leave a
# stale net behind
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco.spef
