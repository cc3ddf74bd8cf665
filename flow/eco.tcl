source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/7_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $clock_layers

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

# a buffer grows only where the larger cell fits in place; on run r10 one moved 9 um to find room, and its
# trunk and leaf nets were rerouted through the z-buffer compare stage
set largest [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]
set largest_width [[[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] getWidth]
set upsized 0
foreach name [dict keys $clock_drivers] {
  set buffer [$block findInst $name]
  set box [$buffer getBBox]
  set right [expr {[$box xMin] + $largest_width}]
  set room [expr {$right <= [[$block getCoreArea] xMax]}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst ne $buffer && [$other xMin] < $right && [$other xMax] > [$box xMin] \
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set room 0
      break
    }
  }
  if {$room} {
    replace_cell [get_cells $name] $largest
    incr upsized
  }
}
utl::info FLW 63 "eco: $upsized of [dict size $clock_drivers] clock buffers with slow leaves upsized in place"

# sizing and buffering on the extracted design, setup first, then hold at the fast corner
# nets that the ECO changes are timed as wire loads (EST-0027), since a placement estimate beside the SPEF
# stops the resizer (EST-0104); they read about 40 ps optimistic against a fresh extraction, so setup is
# repaired to a 30 ps margin. Rebuffering reads each net's tree from its global-routing guides, and in run
# r28 it stopped the stage on a ring-control net whose guides it read as reaching one of its five pins
# (RSZ-0074), so setup repair here sizes, swaps thresholds and pins only
repair_timing -setup -setup_margin 30 -max_utilization 85 -skip_buffer_removal -skip_gate_cloning -skip_buffering
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
# Nets that this stage reroutes move hold at FF on the final extraction: by -5.4 ps at worst in run r21 (190
# nets) and by -9.7 ps in run r23 (732 nets, +10.0 ps here and +0.3 ps final, px_tready into the output
# buffer). A 15 ps margin on run r23's routed database added hold buffers on 3,685 nets and global routing
# then overflowed (GRT-0116), so the margin stays at 10 ps.
repair_timing -hold -hold_margin 10 -max_utilization 90
repair_scan_hold eco 10

# hold repair can stall on one endpoint and buffer elsewhere until it gives up (RSZ-0064), so each endpoint
# left under the margin with 60 ps of setup to spare gets a delay cell on its own pin
set delay_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < 60} {
    utl::warn FLW 66 "eco: [get_full_name $pin] stays under the hold margin, setup slack $setup ps"
    continue
  }
  dict set hold_ends [get_full_name $pin] $pin
}
set index 0
dict for {name pin} $hold_ends {
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_end_$index -net_name eco_hold_end_net_$index
  incr index
}
utl::info FLW 65 "eco: $index endpoints under the hold margin given a delay cell"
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

# new wires also for nets that the first route split at a gcell edge lying on a pin shape. Such a wire ends on
# the pin away from its access points, and a clip with its edge on that line takes the pin in with no access
# point inside and stops the router (DRT-1231, on a scan enable net that run r12's ECO had not touched).
set grid [$block getGCellGrid]
set edges_x {}
foreach x [$grid getGridX] {
  dict set edges_x $x 1
}
set edges_y {}
foreach y [$grid getGridY] {
  dict set edges_y $y 1
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set split_pins {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} continue
  set ends {}
  set vias {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    lappend ends [list [$point getX] [$point getY] [[$path cget -layer] getName]]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      if {[[$path_shape cget -shape] isVia]} {
        dict set vias "[$point getX] [$point getY]" 1
      } else {
        lappend ends [list [$point getX] [$point getY] [[$path_shape cget -layer] getName]]
      }
    }
  }
  foreach end [lsort -unique $ends] {
    lassign $end x y layer
    if {!([dict exists $edges_x $x] || [dict exists $edges_y $y]) || [dict exists $vias "$x $y"]} continue
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        if {[$pin_layer getName] eq $layer && $x >= [$box xMin] && $x <= [$box xMax] \
            && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict set touched [$net getName] $net
          lappend split_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($layer at $x $y)"
        }
      }
    }
  }
}
set split_pins [lsort -unique $split_pins]
set handle [open $out/reports/8_eco_split_pins.rpt w]
puts $handle [join $split_pins \n]
close $handle
utl::info FLW 71 "eco: [llength $split_pins] pins with a wire split on them at a gcell edge"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 76 "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# routing passes in the router's single-step mode, whose arguments follow FlexDR::SearchRepairArgs: clip size in
# gcells, offset, maze iterations, violation cost, marker cost, fixed-shape cost, marker decay, rip-up mode and
# guide following. The router's own schedule sweeps the whole die in its first two passes (20 and 16 minutes
# on 4 threads for run r10's changes), and its third stopped at a pin without access point (DRT-1231). Here
# the first pass sweeps the die once in clips of twice the usual size, with the rip-up mode of the router's own
# first pass, and every later pass works only around violations, at rising costs and at last off the guides.
set passes {
  {14 0 8 8 0 8 0.8 3 1}
  {7 -2 8 8 32 8 0.8 0 1} {7 -4 8 8 32 8 0.8 0 1} {7 -1 8 8 32 8 0.8 0 1} {7 -3 8 8 32 8 0.8 0 1}
  {7 -5 8 8 32 8 0.8 0 1} {7 0 8 8 32 8 0.8 0 1} {7 -6 8 8 32 8 0.8 0 1}
  {7 -2 8 16 32 8 0.8 0 1} {7 -4 8 16 32 8 0.8 0 1} {7 -1 8 16 32 8 0.8 0 1} {7 -3 8 16 32 8 0.8 0 1}
  {7 -5 8 32 64 8 0.8 0 1} {7 0 8 32 64 8 0.8 0 1} {7 -6 8 32 64 8 0.8 0 1} {7 -2 8 32 64 8 0.8 0 1}
  {5 -2 8 64 128 8 0.9 0 0} {5 -1 8 64 128 8 0.9 0 0} {5 -3 8 64 128 8 0.9 0 0} {5 0 8 64 128 8 0.9 0 0}
  {9 -4 8 64 128 8 0.9 0 0} {9 -7 8 64 128 8 0.9 0 0} {9 -1 8 128 256 8 0.9 0 0} {9 -5 8 128 256 8 0.9 0 0}
}
if {[dict size $touched]} {
  detailed_route -single_step_dr -output_drc $out/reports/8_eco_drc.rpt -verbose 1
  set pass 0
  foreach arguments $passes {
    drt::step_dr {*}$arguments
    set violations [detailed_route_num_drvs]
    utl::info FLW 69 "eco: routing pass $pass leaves $violations violations"
    incr pass
    if {$violations == 0} break
  }
  drt::step_end
  if {$violations} {
    utl::error FLW 70 "eco: $violations routing violations remain after $pass passes"
  }
}
filler_placement [list FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose

# timing of the result is reported by the final stage, in a session of its own
set stage 8_eco
save_stage $stage
