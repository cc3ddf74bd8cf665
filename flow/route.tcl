source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/7_1_groute.odb

# the guides are those of the stage before
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $out/reports/7_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# the kit's technology LEF carries no antenna rules, so this check has nothing to find and no diode cell exists
check_antennas -report_file $out/reports/7_2_antenna.rpt

# fill
filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L]
check_placement -verbose

set stage 7_route
save_stage $stage
define_process_corner -ext_model_index 0 slow
define_process_corner -ext_model_index 1 fast
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
