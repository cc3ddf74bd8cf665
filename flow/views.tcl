source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/9_final.odb
file mkdir $out/views

# one view a session, so the fast model never takes the slow corner's clock-to-output
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/views/algoma_rip.lef
} else {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_timing_model -scene $::env(VIEW) -library_name algoma_rip_$::env(VIEW) \
    $out/views/algoma_rip_$::env(VIEW).lib
}
