source flow/setup.tcl
source flow/scan.tcl
source scripts/spare_cells.tcl
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "ok   $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}
proc property {name} {
  foreach kind {Double Int String} {
    set found [odb::db${kind}Property_find $::block $name]
    if {$found ne "NULL"} {
      return [$found getValue]
    }
  }
  return ""
}
proc microns {value} {
  return [expr {$value / $::dbu}]
}

# outline and utilisation
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check aspect [expr {abs($die_width / $die_height - 4.0) < 0.02}] [format "die %.2f x %.2f um" $die_width $die_height]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
check utilization_setting [expr {[property flow_utilization] == 0.53}] "floorplan sized for [property flow_utilization]"
check utilization [expr {$utilization > 0.50 && $utilization < 0.66}] [format "%.1f%% of the core, with macros and repair buffers" [expr {100 * $utilization}]]

# pins by interface: clocks, resets and scan west on M4, point stream north, pixel stream and ahb-lite south on M5
set sides {
  core_clk {west M4} core_rst_n {west M4} fab_clk {west M4} fab_rst_n {west M4} scan_* {west M4}
  pt_* {north M5} px_* {south M5} ahb_* {south M5}
}
set wrong {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set expected ""
  dict for {pattern place} $sides {
    if {[string match $pattern $name]} {
      set expected $place
      break
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  if {[list $side $layer] ne $expected} {
    lappend wrong "$name on $side $layer"
  }
  if {$name eq "core_clk"} {
    set offset [expr {abs([microns [expr {([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]])}]
    check clock_entry [expr {$offset < 0.1 * $die_height}] [format "core_clk %.1f um from the middle of the west edge" $offset]
  }
}
check pin_side [expr {[llength $wrong] == 0}] "$pin_count pins, wrong: [lrange $wrong 0 9]"

# macros: unrotated, keep-outs, pin edges facing a channel, and each in its band
set halo [property flow_halo_um]
set channel [property flow_channel_um]
check channel_setting [expr {$channel ne "" && $channel >= 12.0}] "channel $channel um, halo $halo um"
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pin_edge {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set left [expr {$sum / $count < [$master getWidth] / 2.0}]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  return [expr {$left != $mirrored ? "west" : "east"}]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check macro_orientation [expr {[$inst getOrient] in {R0 MY}}] "$name [$inst getOrient]"
  set kept 0
  set pad [expr {round($halo * $dbu) - 1}]
  foreach blockage $blockages {
    if {[$blockage xMin] <= [$box xMin] - $pad && [$blockage yMin] <= [$box yMin] - $pad \
        && [$blockage xMax] >= [$box xMax] + $pad && [$blockage yMax] >= [$box yMax] + $pad} {
      set kept 1
    }
  }
  check keep_out $kept "$name has a placement blockage of $halo um around it"

  # free width in front of the pin edge, up to the next macro or the core edge
  set edge [pin_edge $inst]
  if {$edge eq "west"} {
    set free [expr {[$box xMin] - [$core xMin]}]
  } else {
    set free [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set facing [$other getBBox]
    if {[$facing yMax] <= [$box yMin] || [$facing yMin] >= [$box yMax]} continue
    if {$edge eq "west" && [$facing xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$facing xMax])}]
    }
    if {$edge eq "east" && [$facing xMin] >= [$box xMax]} {
      set free [expr {min($free, [$facing xMin] - [$box xMax])}]
    }
  }
  check pin_channel [expr {[microns $free] >= 12.0}] [format "%s pins face %s onto %.1f um" $name $edge [microns $free]]

  set share [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      check macro_band [expr {$share > 0.10 && $share < 0.35 && [$box yMin] - [$core yMin] < $dbu}] \
        [format "%s at %.0f%% of the width on the south edge" $name [expr {100 * $share}]]
    }
    fakeram_256x64 {
      check macro_band [expr {$share > 0.55 && $share < 0.76 && [$box yMin] - [$core yMin] < $dbu}] \
        [format "%s at %.0f%% of the width on the south edge" $name [expr {100 * $share}]]
    }
    fakeram7_64x256 {
      check macro_band [expr {[$core xMax] - [$box xMax] < $dbu && [$core yMax] - [$box yMax] < 0.3 * $dbu && $edge eq "west"}] \
        "$name in the north-east corner facing west"
    }
  }
}
check macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros"

# the compare-select group
set group [$block findGroup compare_select]
check loop_group [expr {$group ne "NULL" && [llength [$group getInsts]] > 0}] \
  "[expr {$group eq "NULL" ? 0 : [llength [$group getInsts]]}] cells in the compare-select region"

# scan: eight chains, 0 to 6 on core_clk and 7 on fab_clk, every scan flop in one
check chain_setting [expr {[property flow_scan_chains] == 8 && [property flow_scan_core_chains] == 7}] \
  "[property flow_scan_chains] chains planned, [property flow_scan_core_chains] on core_clk"
set seen {}
# past the buffers, inverters and hold cells that repair puts on a scan link, searched breadth first
proc scan_link_net {net} {
  set queue [list $net]
  for {set step 0} {$step < 256 && [llength $queue]} {incr step} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $current
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $current
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $net
}

for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [scan_link_net [$port getNet]]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL" && $length < 100000} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr length
    dict set seen [$next getName] $index
    dict set clocks [scan_clock_root [$next findITerm CLK]] 1
    set last [$next getName]
    set net [scan_link_net [[$next findITerm QN] getNet]]
  }
  set ends [expr {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0}]
  set clock [expr {$index < 7 ? "core_clk" : "fab_clk"}]
  check chain_$index [expr {$ends && $length > 0 && [dict keys $clocks] eq $clock && ![string match *u_sync*.stage1* $last]}] \
    "$length flops on [dict keys $clocks], reaches scan_out: $ends, last $last"
}

# unused spare flops are left out by name, since their clock is tied until an ECO uses them
set outside {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $seen [$inst getName]] && ![spare_unused $inst]} {
    lappend outside [$inst getName]
  }
  if {[string match DFF* $master] && ![scan_excluded [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
check chain_cover [expr {[llength $outside] == 0}] "[dict size $seen] flops in chains, outside: [lrange $outside 0 4]"

# spare clusters and their contents
set spare_plan {
  SDFHx1 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 INVx1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1
  BUFx2 1 TIELOx1 1
}
set spare_cluster_count 36
set spare_reach_um 25.0
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> number]} {
    dict lappend clusters $number $inst
  }
}
check spare_clusters [expr {[dict size $clusters] == $spare_cluster_count}] \
  "[dict size $clusters] clusters of spare cells, $spare_cluster_count planned"
set wrong {}
dict for {number cells} $clusters {
  set kinds {}
  foreach inst $cells {
    dict incr kinds [[$inst getMaster] getName]
  }
  set problems {}
  dict for {kind count} $spare_plan {
    set found [expr {[dict exists $kinds ${kind}_ASAP7_75t_L] ? [dict get $kinds ${kind}_ASAP7_75t_L] : 0}]
    if {$found != $count} {
      lappend problems "$found $kind of $count"
    }
    dict unset kinds ${kind}_ASAP7_75t_L
  }
  dict for {kind count} $kinds {
    lappend problems "$count $kind outside the plan"
  }
  if {[llength $problems]} {
    lappend wrong "c$number: [join $problems {, }]"
  }
}
set spare_total [tcl::mathop::+ {*}[lmap {kind count} $spare_plan {set count}]]
check spare_kinds [expr {[llength $wrong] == 0}] \
  "$spare_total cells in each cluster as planned, wrong: [join [lrange $wrong 0 4] {; }]"

# reach from every micron of the standard-cell area to the nearest cluster centre
set centres {}
set spread 0.0
dict for {number cells} $clusters {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $cells]}]
  set y [expr {$y / [llength $cells]}]
  lappend centres [list [microns $x] [microns $y]]
  foreach inst $cells {
    set box [$inst getBBox]
    set spread [expr {max($spread, [microns [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, \
      ([$box yMin] + [$box yMax]) / 2.0 - $y)}]])}]
  }
}
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
set farthest 0.0
set farthest_at ""
set points 0
for {set x [microns [$core xMin]]} {$x <= [microns [$core xMax]]} {set x [expr {$x + 1.0}]} {
  for {set y [microns [$core yMin]]} {$y <= [microns [$core yMax]]} {set y [expr {$y + 1.0}]} {
    set kept_out 0
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set kept_out 1
        break
      }
    }
    if {$kept_out} continue
    incr points
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [format "%.1f %.1f" $x $y]
    }
  }
}
check spare_reach [expr {$points > 0 && [llength $centres] && $farthest <= $spare_reach_um}] \
  [format "%d points, farthest %.1f um from a cluster centre (at %s), limit %.1f um, cells up to %.1f um from their centre" \
  $points $farthest $farthest_at $spare_reach_um $spread]

# inputs of unused spares on their own cluster's tie net, driven by its tie cell alone
set loose {}
set in_use {}
set spares 0
dict for {number cells} $clusters {
  set ties {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
      lappend ties $inst
    }
  }
  set tie [lindex $ties 0]
  set tie_net [expr {[llength $ties] == 1 ? [[$tie findITerm L] getNet] : "NULL"}]
  if {$tie_net eq "NULL"} {
    lappend loose "c$number: [llength $ties] tie cells and no tie net"
    continue
  }
  set drivers [lmap bterm [$tie_net getBTerms] {$bterm getName}]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  if {$drivers ne [list [$tie getName]]} {
    lappend loose "c$number: [$tie_net getName] driven by $drivers"
  }
  foreach inst $cells {
    if {$inst eq $tie} continue
    incr spares
    if {![spare_unused $inst]} {
      lappend in_use [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net ne $tie_net} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
}
check spare_inputs [expr {[llength $loose] == 0}] \
  "inputs of [expr {$spares - [llength $in_use]}] unused spares on their cluster's tie net, wrong: [join [lrange $loose 0 4] {; }]"
check spare_use 1 "[llength $in_use] of $spares spares in use: $in_use"

# routing and supply layers
check signal_layers [expr {[property flow_signal_layers] eq "M2-M7"}] "signal routing on [property flow_signal_layers]"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
check supply_pins [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [dict keys $supply_layers]"

if {$failures} {
  puts "FAIL $failures floorplan checks on $::env(ODB)"
  exit 1
}
puts "PASS floorplan checks on $::env(ODB)"
