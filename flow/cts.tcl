source flow/setup.tcl
source flow/scan.tcl
load_stage $out/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock $clock_layers


# the macros come off the tree during the build, or it balances them on a tree of their own; each goes back
# beside a register near its clock pin, and the registers are kept in order of distance to the pin
proc clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set partners {}
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock] || [clock_gate $flop]} continue
      lassign [$flop getLocation] x y
      lappend partners [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop]
    }
    if {[llength $partners] == 0} continue
    lappend macro_clocks $iterm [lmap partner [lrange [lsort -real -index 0 $partners] 0 15] {lindex $partner 1}]
    $iterm disconnect
  }
}
utl::info FLW 50 "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# the clock gates in SLVT at twice the drive, since each gated tree hangs below one and the slowest of
# them sets the insertion delay that the builder balances every other branch to
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[clock_gate $inst]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 52 "cts: $gates clock gates in [$gate_master getName]"

# tree builder set-up: SLVT buffers, a BUFx24 root, buffers a quarter of the core's width apart and one static
# layer at the top of each tree
# The spacing scales with the die: 80 um on this 353 um die beat both the default and 100 um in run r6.
set core [$block getCoreArea]
set buffer_distance [expr {round(([$core xMax] - [$core xMin]) / 4.0 / $dbu)}]
set cluster_size 24
set cluster_diameter 20
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_SL -distance_between_buffers $buffer_distance \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -num_static_layers 1 -apply_ndr none -repair_clock_nets
if {[clock_edits]} {
  source flow/clock_edits.tcl
  recentre_tree_buffers 10 2
}

# registers left outside their cluster's diameter move to the nearest leaf on the same parent net that lies
# within it, and a leaf may then hold a sixth more than a cluster
# The builder fills clusters to size before it keeps them to the diameter, and a register left 38 um
# from its leaf routed at 92 ps of slew at TT in run r10.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc pin_distance {a b} {
  lassign [$a getAvgXY] found a_x a_y
  lassign [$b getAvgXY] found b_x b_y
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}
proc clock_buffer {iterm} {
  return [expr {$iterm ne "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}
proc clock_leaf {inst} {
  if {![string match clkbuf_* [$inst getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [[$sink getMaster] isSequential] && ![clock_gate $sink]} {
      return 1
    }
  }
  return 0
}
set reach [expr {$cluster_diameter * $dbu}]
set leaf_limit [expr {$cluster_size + $cluster_size / 6}]
set moved 0
set left 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {![clock_buffer $driver] || ![clock_leaf [$driver getInst]]} continue
  set siblings {}
  foreach iterm [[[[$driver getInst] findITerm A] getNet] getITerms] {
    set other [$iterm getInst]
    if {![$iterm isInputSignal] || $other eq [$driver getInst] || ![clock_leaf $other]} continue
    lappend siblings [$other findITerm Y]
  }
  foreach sink [$net getITerms] {
    set flop [$sink getInst]
    if {![$sink isInputSignal] || ![[$flop getMaster] isSequential] || [clock_gate $flop]} continue
    set nearest [pin_distance $sink $driver]
    if {$nearest <= $reach} continue
    set best ""
    foreach sibling $siblings {
      set distance [pin_distance $sink $sibling]
      if {$distance < $nearest && [llength [[$sibling getNet] getITerms]] <= $leaf_limit} {
        set nearest $distance
        set best $sibling
      }
    }
    if {$best eq "" || $nearest > $reach} {
      incr left
      continue
    }
    $sink disconnect
    $sink connect [$best getNet]
    incr moved
  }
}
utl::info FLW 53 "cts: $moved registers moved to a nearer leaf, $left left over $cluster_diameter um from theirs"
if {[clock_edits]} {
  rehome_far_registers $cluster_diameter 10 $leaf_limit
}

# each macro gets a buffer of its own beside its clock pin, in place of a leaf buffer, so that it arrives
# with the nearest register's leaf and loads no leaf
# The macros that share a leaf's input net hang on a copy of that net's driver, placed beside it, since six
# macro buffers on one such net slowed each leaf on it by 10 ps.
set groups {}
foreach {iterm partners} $macro_clocks {
  set leaf ""
  foreach partner $partners {
    set leaf [driver_of [[$partner findITerm CLK] getNet]]
    if {[clock_buffer $leaf]} break
    set leaf ""
  }
  if {$leaf eq ""} {
    set net [[[lindex $partners 0] findITerm CLK] getNet]
    $iterm connect $net
    utl::warn FLW 51 "cts: [[$iterm getInst] getName] joins the leaf net [$net getName] directly"
    continue
  }
  dict lappend groups [[[[$leaf getInst] findITerm A] getNet] getName] [list $iterm $leaf]
}
proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set macro_index 0
dict for {feed members} $groups {
  set feed [$block findNet $feed]
  set branch [driver_of $feed]
  if {[clock_buffer $branch]} {
    set branch_buffer [odb::dbInst_create $block [[$branch getInst] getMaster] macro_clock_branch_$macro_index]
    [$branch_buffer findITerm A] connect [[[$branch getInst] findITerm A] getNet]
    set feed [odb::dbNet_create $block macro_clock_branch_net_$macro_index]
    $feed setSigType CLOCK
    [$branch_buffer findITerm Y] connect $feed
    place_beside $branch_buffer {*}[[$branch getInst] getLocation]
  }
  foreach member $members {
    lassign $member iterm leaf
    set buffer [odb::dbInst_create $block [[$leaf getInst] getMaster] macro_clock_buffer_$macro_index]
    set net [odb::dbNet_create $block macro_clock_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set pin [$iterm getBBox]
    place_beside $buffer [expr {[$pin xMin] - 3 * $dbu}] [$pin yMin]
    incr macro_index
  }
}
if {[clock_edits]} {
  buffer_clock_port core_clk BUFx24_ASAP7_75t_SL
  size_tree_buffers core_clk BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
if {[clock_edits]} {
  place_register_root core_clk clkbuf_0_core_clk_regs 10 6
  trim_delay_buffers core_clk 5 60
  collapse_gate_roots core_clk ICGx4_ASAP7_75t_SL 4
  lead_macro_clocks core_clk_regs BUFx24_ASAP7_75t_SL 2
  detailed_placement
  estimate_parasitics -placement
}

# the chains stitched again in the order of the built tree, so that a shift link's two flops share a leaf
# wherever the chain allows and its hold check no longer spans the tree below their common point
scan_link_report "as stitched at placement"
scan_restitch
scan_link_report "stitched in tree order"
estimate_parasitics -placement
report_clock_skew > $out/reports/6_cts_skew.rpt
report_clock_latency -include_internal_latency > $out/reports/6_cts_latency.rpt

# setup, then hold at the fast corner with the delay cells free, including the macros' 50 ps inputs
# The hold margin covers the estimate's error for a final +5 ps. On run r21's routed netlist the placement
# estimate read hold at FF within -0.1 ps of the extraction in the median and -3.2 ps at the 5th percentile
# (10,331 endpoints under 30 ps); the tail is left to global routing and the ECO stage.
repair_timing -setup -setup_margin 10 -max_utilization 75
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_utilization 80
apply_dont_use $dont_use_patterns
detailed_placement
check_placement -verbose

set stage 6_cts
save_stage $stage
estimate_parasitics -placement
report_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
