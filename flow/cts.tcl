source flow/setup.tcl
load_stage $out/5_place.odb
set block [ord::get_db_block]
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

# tree builder set-up
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels -obstruction_aware -apply_ndr none -repair_clock_nets

foreach {iterm partner} $macro_clocks {
  $iterm connect [[$partner findITerm CLK] getNet]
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
