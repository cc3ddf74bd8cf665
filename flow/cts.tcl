source flow/setup.tcl
load_stage $out/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires estimated on M5, where the tree is routed, and not at the platform's average
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# the macros come off the tree during the build, or it balances them on a tree of their own; each goes back on the leaf of a register beside it
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set partner ""
    set nearest 1e12
    lassign [$inst getLocation] macro_x macro_y
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock]} continue
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set partner $flop
      }
    }
    if {$partner eq ""} continue
    lappend macro_clocks $iterm $partner
    $iterm disconnect
  }
}
utl::info FLW 50 "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# tree builder set-up: SLVT buffers, a BUFx24 root and 80 um between buffers bring the far east end of the
# 4:1 die under 350 ps at SS, where LVT buffers at the default spacing gave 418
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_SL -distance_between_buffers 80 \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 35 \
  -balance_levels -obstruction_aware -apply_ndr none -repair_clock_nets

# each macro gets a buffer of its own beside its clock pin, fed from the input of the partner's leaf buffer,
# so that it arrives with the partner's leaf and neither loads that leaf nor waits behind it
set macro_index 0
foreach {iterm partner} $macro_clocks {
  set leaf [[$partner findITerm CLK] getNet]
  set driver ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    $iterm connect $leaf
    utl::warn FLW 51 "cts: [[$iterm getInst] getName] joins the leaf net [$leaf getName] directly"
    continue
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] macro_clock_buffer_$macro_index]
  set net [odb::dbNet_create $block macro_clock_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set pin [$iterm getBBox]
  $buffer setLocation [expr {[$pin xMin] - 3 * $dbu}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  incr macro_index
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $out/reports/6_cts_skew.rpt
report_clock_latency -include_internal_latency > $out/reports/6_cts_latency.rpt

# setup, then hold at the fast corner with the delay cells free, including the macros' 50 ps inputs
repair_timing -setup -setup_margin 10 -max_utilization 75
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -max_utilization 80
apply_dont_use $dont_use_patterns
detailed_placement
check_placement -verbose

set stage 6_cts
save_stage $stage
estimate_parasitics -placement
report_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
