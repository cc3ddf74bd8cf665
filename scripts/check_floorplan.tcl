source flow/setup.tcl
source flow/scan.tcl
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
set outside {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $seen [$inst getName]]} {
    lappend outside [$inst getName]
  }
  if {[string match DFF* $master] && ![scan_excluded [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
check chain_cover [expr {[llength $outside] == 0}] "[dict size $seen] flops in chains, outside: [lrange $outside 0 4]"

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
