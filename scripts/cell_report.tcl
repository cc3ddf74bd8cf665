read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set floorplan_odb [file join [file dirname $::env(ODB)] 2_floorplan.odb]
if {[info exists ::env(FLOORPLAN_ODB)] && $::env(FLOORPLAN_ODB) ne ""} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}
set slvt_limit 25.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit $::env(SLVT_LIMIT)
}
set utilization_target 53.0
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set utilization_target $::env(UTILIZATION_TARGET)
}
set utilization_tolerance 1.0
if {[info exists ::env(UTILIZATION_TOLERANCE)]} {
  set utilization_tolerance $::env(UTILIZATION_TOLERANCE)
}

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

# taps, fillers, end caps and antenna diodes are physical only and are left out of every count
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
proc area_um2 {master dbu} {
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# threshold flavour by the library suffix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {L 0 SL 0 R 0}
set areas {L 0.0 SL 0.0 R 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} continue
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [area_um2 $master $dbu]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
puts [format "standard cells on %s: %d cells, %.1f um2" $::env(ODB) $cells $area]
puts [format "%-6s %8s %7s %10s %7s" flavour cells share area_um2 share]
foreach flavour {L SL R} {
  set count [dict get $counts $flavour]
  set flavour_area [dict get $areas $flavour]
  puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" ${flavour}VT $count \
    [expr {$cells ? 100.0 * $count / $cells : 0.0}] $flavour_area [expr {$area > 0 ? 100.0 * $flavour_area / $area : 0.0}]]
}
if {[llength $unknown]} {
  check vt_names 0 "[llength $unknown] standard cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
} else {
  check vt_names 1 "every standard cell is LVT, SLVT or RVT"
}
if {$cells == 0} {
  check slvt_share 0 "no standard cells in $::env(ODB)"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  check slvt_share [expr {$share <= $slvt_limit}] \
    [format "SLVT %.2f%% of %d standard cells (%.2f%% of their area), limit %.1f%%" $share $cells \
    [expr {100.0 * [dict get $areas SL] / $area}] $slvt_limit]
}

# starting utilisation: netlist with scan and macros over the core, taps excluded
if {![file readable $floorplan_odb]} {
  check utilization 0 "no floorplan database at $floorplan_odb"
} else {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_odb
  set floorplan_block [[$floorplan getChip] getBlock]
  set floorplan_dbu [$floorplan_block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} continue
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master $floorplan_dbu]}]
    } else {
      set cell_area [expr {$cell_area + [area_um2 $master $floorplan_dbu]}]
    }
  }
  set core [$floorplan_block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($floorplan_dbu * $floorplan_dbu)}]
  if {$core_area <= 0} {
    check utilization 0 "no core area in $floorplan_odb"
  } else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "floorplan %s: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $floorplan_odb \
      $cell_area $macro_area [expr {[$core dx] / double($floorplan_dbu)}] [expr {[$core dy] / double($floorplan_dbu)}]]
    check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      [format "starting utilisation %.2f%%, target %.1f%% +- %.1f" $utilization $utilization_target $utilization_tolerance]
  }
}

if {$failures} {
  puts "CELLS FAIL"
  exit 1
}
puts "CELLS PASS"
