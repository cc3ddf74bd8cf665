source flow/setup.tcl
load_stage $out/4_gplace.odb
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# a buffer behind every data port, so that the outside sees one known pin
buffer_ports -inputs -outputs

# electrical repair, then legal placement
repair_design -slew_margin 20 -cap_margin 20

# the legaliser crashes on the fenced group (DPL placeGroups), so the compare-select cells stay together as a cluster at the places the region gave them
set block [ord::get_db_block]
set group [$block findGroup compare_select]
set loop_cells [$group getInsts]
set region [$group getRegion]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
set cluster [odb::dbGroup_create $block compare_select]
foreach inst $loop_cells {
  $cluster addInst $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair, LVT and SLVT by slack
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization 75
detailed_placement
check_placement -verbose

set stage 5_place
save_stage $stage
estimate_parasitics -placement
report_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
