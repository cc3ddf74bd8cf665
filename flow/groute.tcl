source flow/setup.tcl
source flow/loop.tcl
set ::clock_tree_built 1
load_stage $out/6_cts.odb

# global routing with the lower layers held back for pin access
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 50 -congestion_report_file $out/reports/7_1_congestion.rpt -verbose

# repair on the routed estimate, then route the changes
# The loop's registers and capture clocks take a setup margin here for the slack that its paths still lose
# from global to detailed routing and through the ECO stage. With 30 ps at both, run r23 went from +35.5 ps
# here to +23.9 ps routed and +12.1 ps final, under the final bar of 20 ps; with 35 and 60 ps, run r21 ended
# at +62.6 ps.
set loop_register_margin 35
set loop_capture_margin 60
estimate_parasitics -global_routing

# Slew is repaired to 35% under the library's limit. In run r20 nine long nets behind weak drivers routed at
# 1.11 to 1.36 times their estimated slew, by coupling, and the ECO stage then buffered them.
repair_design -slew_margin 35 -cap_margin 10
loop_margin_set $loop_register_margin $loop_capture_margin
repair_timing -setup -setup_margin 5 -max_utilization 80
loop_margin_clear

# Run r21's global-routing estimate read hold at FF -0.6 ps from the extraction in the median and -3.0 ps at
# the 5th percentile (13,040 endpoints under 40 ps), so 8 ps leaves a final +5 ps to all but the tail
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_utilization 85
repair_scan_hold groute 8
apply_dont_use $dont_use_patterns
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

set stage 7_1_groute
save_stage $stage
estimate_parasitics -global_routing
report_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
