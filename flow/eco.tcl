source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/7_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# timing of the routed design at both corners from the routing stage's SPEF, since an extraction in this
# session would drop the router's patches before the database is saved
read_spef $out/7_route.spef
report_stage 8_eco_before

# ECO=0 passes the routed database on unchanged
if {[info exists ::env(ECO)] && $::env(ECO) eq "0"} {
  utl::info FLW 62 "eco: skipped, the routed database passes on unchanged"
  save_stage 8_eco
  exit
}

# cells as routed, so that only new, resized or moved cells get new wires; a swap between threshold
# flavours keeps the footprint and pins, so it keeps its wires too
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    dict set state [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
remove_fillers
set before [cell_state]

# hold buffers that sit on failing setup paths come out first, so that hold repair places its delay where
# setup allows: the earlier stages put some on a register output shared by a scan input and a long path
set late {}
set late_nets {}
foreach inst [get_cells -quiet hold*] {
  if {[get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max] < 0} {
    lappend late [get_full_name $inst]
    foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend late_nets [[$iterm getNet] getName]
      }
    }
  }
}
utl::info FLW 61 "eco: [llength $late] hold buffers on failing setup paths removed"

# their nets lose their wires and the buffers go before the incremental router starts, since it cannot join a
# routed net to a moved pin (GRT-0703)
foreach name [lsort -unique $late_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $late]} {
  remove_buffers {*}$late
}
global_route -start_incremental

# slew and capacitance first, since routed wires put some loads past the library's limits
repair_design -slew_margin 10 -cap_margin 10

# clock buffers whose routed leaves are slow at a register's clock pin take the largest size; 70 ps at SS
# stands for the 60 ps that the clock-pin limit allows at TT
set clock_drivers {}
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 70} continue
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      dict set clock_drivers [get_full_name $cell] 1
    }
  }
}
set largest [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]
foreach name [dict keys $clock_drivers] {
  replace_cell [get_cells $name] $largest
}
utl::info FLW 63 "eco: [dict size $clock_drivers] clock buffers with slow leaves upsized"

# sizing and buffering on the extracted design, setup first, then hold at the fast corner
# nets that the ECO changes are timed as wire loads (EST-0027), since a placement estimate beside the SPEF
# stops the resizer (EST-0104); they read about 40 ps optimistic against a fresh extraction, so setup is
# repaired to a 30 ps margin
repair_timing -setup -setup_margin 30 -max_utilization 85 -skip_buffer_removal -skip_gate_cloning
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_utilization 90
repair_scan_hold eco 10
apply_dont_use $dont_use_patterns

# only new and resized cells move in legalisation
set repaired [cell_state]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# new wires for every net on a changed cell
set after [cell_state]
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $late_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 60 "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route \
    -output_drc $out/reports/8_eco_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
}
filler_placement [list FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose

# timing of the result is reported by the final stage, in a session of its own
set stage 8_eco
save_stage $stage
