source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/7_1_groute.odb

# the guides are those of the stage before
set_routing_layers -signal M2-M7 -clock $clock_layers
detailed_route \
  -output_drc $out/reports/7_2_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $out/7_2_droute.odb

# the kit's technology LEF carries no antenna rules, so this check has nothing to find and no diode cell exists
check_antennas -report_file $out/reports/7_2_antenna.rpt

# fill, one filler set for each threshold flavour; decap cells placed after routing can break spacing to wires
filler_placement [list FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose

set stage 7_route
save_stage $stage

# the kit has one set of extraction rules, read for both corners; the ECO stage starts from this SPEF
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_route.spef
read_spef $out/7_route.spef
report_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
