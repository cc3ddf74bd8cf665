source flow/setup.tcl
source flow/scan.tcl

read_verilog $out/1_synth.v
link_design $top
apply_dont_use $dont_use_patterns
set_parasitics_model
scan_swap
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set halo 1.08
set channel 13.0
set utilization 0.53
set aspect 4.0
set margin 2.16

# area of the scan netlist and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# a 4:1 die, from the utilisation until the outline is pinned by DIE_AREA
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set b [expr {-10.0 * $margin}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 16.0 * $c)) / 8.0}]
  set die_height [snap [expr {$die_height - 2 * $margin}] $row_height]
  set die_height [expr {$die_height + 2 * $margin}]
  set die_width [snap [expr {$aspect * $die_height}] $site_width]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
utl::info FLW 20 [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# synthesis shares one tie cell among all constant bits of a kind, so each load gets its own here and the
# placer puts it beside that load
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout [lindex [get_lib_pins */$tie_pin] 0]
}
set tie_cells 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr tie_cells
  }
}
utl::info FLW 22 "floorplan: $tie_cells tie cells"

# macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
proc band {fraction} {
  return [expr {$::core_x0 + $fraction * $::core_width}]
}
proc site_x {x} {
  return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
}

# a pair of macros facing each other across a channel, pins on one edge: MY faces east, R0 faces west
proc place_pair {west east x y} {
  lassign [macro_size $west] width
  place_macro -macro_name $west -location [list [site_x $x] $y] -orientation MY
  set x [site_x [expr {$x + $width + $::channel}]]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
}

# ring banks along the south edge of the 10-35% band, two mirrored pairs
set banks [macros_of fakeregfile_128x64]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel}]
set band_start [band 0.10]
set band_end [band 0.35]
set gap [expr {max(2 * $halo, ($band_end - $band_start - 2 * $pair_width) / 3.0)}]
set pair_x [expr {($band_start + $band_end) / 2.0 - $pair_width - $gap / 2.0}]
place_pair [lindex $banks 0] [lindex $banks 1] $pair_x $core_y0
place_pair [lindex $banks 2] [lindex $banks 3] [expr {$pair_x + $pair_width + $gap}] $core_y0
set bank_channels [list [expr {$pair_x + $bank_width + $channel / 2.0}] \
  [expr {$pair_x + $pair_width + $gap + $bank_width + $channel / 2.0}]]

# feature tiles on the south edge of the 57-74% band, facing one channel
set tiles [macros_of fakeram_256x64]
lassign [macro_size [lindex $tiles 0]] tile_width
set tile_pair [expr {2 * $tile_width + $channel}]
place_pair [lindex $tiles 0] [lindex $tiles 1] [expr {([band 0.57] + [band 0.74] - $tile_pair) / 2.0}] $core_y0

# weight memory in the north-east corner, pins facing the array to the west
set weights [macros_of fakeram7_64x256]
lassign [macro_size [lindex $weights 0]] weight_width weight_height
set weight_y [expr {$core_y0 + floor(($core_height - $weight_height) / $row_height) * $row_height}]
place_macro -macro_name [lindex $weights 0] -location [list [site_x [expr {$core_x1 - $weight_width}]] $weight_y] -orientation R0

# keep-outs around every macro, rows cut to match
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pad [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
    [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins: clocks, resets and scan west on M4, the point stream north, the pixel stream and ahb-lite south on M5
proc ports_like {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}
proc span {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names core_clk -region [span left [expr {$middle - 2.5}] [expr {$middle + 2.5}]]
set_io_pin_constraint -pin_names [ports_like {core_rst_n fab_clk fab_rst_n scan_*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {pt_*}] -region [span top [band 0.10] [band 0.35]]
set_io_pin_constraint -pin_names [ports_like {ahb_*}] -region [span bottom [band 0.0] [band 0.10]]
set_io_pin_constraint -pin_names [ports_like {px_*}] -region [span bottom [band 0.35] [band 0.57]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 0.144

# the compare-select loop is placed as one group above the bank channels
set loop_cells {}
set loop_area 0.0
foreach inst [$block getInsts] {
  if {[string match *u_zbuf.u_cstage*.* [$inst getName]]} {
    lappend loop_cells $inst
    set master [$inst getMaster]
    set loop_area [expr {$loop_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set loop_density 0.3
set loop_x0 [lindex $bank_channels 0]
set loop_x1 [lindex $bank_channels 1]
set loop_y0 [expr {$core_y0 + $bank_height + 2 * $halo}]
set loop_y1 [expr {$loop_y0 + max(4.0, $loop_area / $loop_density / ($loop_x1 - $loop_x0))}]
set region [odb::dbRegion_create $block compare_select]
odb::dbBox_create $region [expr {round($loop_x0 * $dbu)}] [expr {round($loop_y0 * $dbu)}] \
  [expr {round($loop_x1 * $dbu)}] [expr {round($loop_y1 * $dbu)}]
set group [odb::dbGroup_create $region compare_select]
foreach inst $loop_cells {
  $group addInst $inst
}
utl::info FLW 21 [format "floorplan: %d compare-select cells in %.1f x %.1f um" \
  [llength $loop_cells] [expr {$loop_x1 - $loop_x0}] [expr {$loop_y1 - $loop_y0}]]

# settings the floorplan check holds against the plan
odb::dbDoubleProperty_create $block flow_utilization $utilization
odb::dbDoubleProperty_create $block flow_channel_um $channel
odb::dbDoubleProperty_create $block flow_halo_um $halo
odb::dbIntProperty_create $block flow_scan_chains $scan_chains
odb::dbIntProperty_create $block flow_scan_core_chains $scan_core_chains
odb::dbStringProperty_create $block flow_signal_layers M2-M7
odb::dbStringProperty_create $block flow_clock_layers M4-M7
odb::dbStringProperty_create $block flow_supply_layer M9

save_stage 2_floorplan
