source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage $out/3_pdn.odb
set block [ord::get_db_block]

# the placer diverges on a fenced group (GPL-0305), so the compare-select cells leave their group here and are moved into its region afterwards
set group [$block findGroup compare_select]
set box [lindex [[$group getRegion] getBoundaries] 0]
set loop_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set region [$group getRegion]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# wirelength-driven global placement; the timing-driven mode took 24 minutes here, and repair follows in the next stage
# Other logic is kept out of the loop's region while the placer runs. Run r12's record found it filled to 77.5%
# before the loop cells moved in, and the loop's nets extracted at 1.2 times the estimate there.
set_routing_layers -signal M2-M7 -clock M4-M7
set loop_keepout [odb::dbBlockage_create $block {*}$loop_box]
global_placement -density 0.60 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $loop_keepout

# loop cells keep their relative places, scaled into the region; the placer's repair renames some, so they are found again
set loop_cells {}
foreach inst [$block getInsts] {
  if {[string match *u_zbuf.u_cstage*.* [$inst getName]]} {
    lappend loop_cells $inst
  }
}
lassign $loop_box box_x0 box_y0 box_x1 box_y1
set region [odb::dbRegion_create $block compare_select]
odb::dbBox_create $region {*}$loop_box
set group [odb::dbGroup_create $region compare_select]
set inset 500
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $loop_cells {
  lassign [$inst getLocation] x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set x_scale [expr {($box_x1 - $box_x0 - 2 * $inset - 2000) / double(max(1, $x_max - $x_min))}]
set y_scale [expr {($box_y1 - $box_y0 - 2 * $inset - 300) / double(max(1, $y_max - $y_min))}]
foreach inst $loop_cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {round($box_x0 + $inset + ($x - $x_min) * $x_scale)}] \
    [expr {round($box_y0 + $inset + ($y - $y_min) * $y_scale)}]
  $group addInst $inst
}

# chains stitched by placement, then the spare cells, which legalisation in the next stage puts on rows
scan_stitch
place_spares
estimate_parasitics -placement

set stage 4_gplace
save_stage $stage
report_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
