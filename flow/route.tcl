source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/6_cts.odb

# global routing with the upper layers held back for the clock and long nets
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 50 -congestion_report_file $out/reports/7_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30

# detailed routing on the same layers
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $out/reports/7_route_drc.rpt -droute_end_iter 64

# fill
filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L]
check_placement -verbose

set stage 7_route
save_stage $stage
report_stage $stage
