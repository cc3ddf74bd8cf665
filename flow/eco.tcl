source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/7_route.odb

# parasitics of the routed design at both corners
define_process_corner -ext_model_index 0 slow
define_process_corner -ext_model_index 1 fast
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 8_eco_before

# no change is scripted yet: the stage reports and passes the database on
set stage 8_eco
save_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
