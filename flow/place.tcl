source flow/setup.tcl
load_stage $out/4_gplace.odb
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# a buffer behind every data port, so that the outside sees one known pin
buffer_ports -inputs -outputs

# Each merged-word bit drives its loop register directly and the four bank masks, across both channels,
# through a buffer beside its select gate, so that the loop's own net stays short (run r12's record).
set buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_SL] 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
for {set bit 0} {$bit < 64} {incr bit} {
  set net [get_nets -quiet "u_ingest.u_zbuf.write_data\\\[$bit\\\]"]
  if {$net eq ""} {
    utl::error FLW 80 "loop: merged-word net write_data\[$bit\] not found"
  }
  set bank_loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match *u_zbuf.u_cstage.* [get_full_name $pin]]} {
      lappend bank_loads $pin
    }
  }
  if {[llength $bank_loads] == 0} continue
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  lassign [[$block findInst [get_full_name $driver]] getLocation] x y
  insert_buffer -buffer_cell $buffer_cell -load_pins $bank_loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name loop_bank_$bit -net_name loop_bank_$bit
  incr buffered
}
utl::info FLW 81 "loop: $buffered merged-word bits buffered to the banks"

# electrical repair, then legal placement
repair_design -slew_margin 20 -cap_margin 20

# the legaliser crashes on the fenced group (DPL placeGroups), so the compare-select cells stay together as a cluster at the places the region gave them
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
