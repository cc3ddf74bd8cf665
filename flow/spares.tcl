# cluster contents; the kit has no 2:1 mux, so an AO22x1 and an inverter stand in for one
set spare_kinds {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
# a 12 x 3 grid leaves 19.4 um from any point to a grid point, so a moved cluster still reaches 25 um
set spare_columns 12
set spare_rows 3
set spare_reach_um 25.0

# keep-outs for a cluster centre, in microns
proc spare_keepouts {block dbu halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo - 1.0}] [expr {[$box yMin] / double($dbu) - $halo - 1.0}] \
      [expr {[$box xMax] / double($dbu) + $halo + 1.0}] [expr {[$box yMax] / double($dbu) + $halo + 1.0}]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
        [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    }
  }
  return $boxes
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# nearest free point straight across a keep-out edge
proc spare_move {x y boxes core} {
  lassign $core cx0 cy0 cx1 cy1
  set best ""
  set best_distance 1e9
  set candidates [list [list $x $y]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend candidates [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]
  }
  foreach candidate $candidates {
    lassign $candidate px py
    if {$px < $cx0 + 3.0 || $px > $cx1 - 3.0 || $py < $cy0 + 1.0 || $py > $cy1 - 1.0} continue
    if {[spare_inside $px $py $boxes]} continue
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# farthest point of the standard-cell area from a cluster centre, on a 1 um sample
proc spare_reach {block dbu centres} {
  set worst 0.0
  set worst_at ""
  set halo_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set core [$block getCoreArea]
  for {set x [expr {[$core xMin] / double($dbu)}]} {$x <= [$core xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
    for {set y [expr {[$core yMin] / double($dbu)}]} {$y <= [$core yMax] / double($dbu)} {set y [expr {$y + 1.0}]} {
      if {[spare_inside $x $y $halo_boxes]} continue
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [format "%.0f %.0f" $x $y]
      }
    }
  }
  return [list $worst $worst_at]
}

proc place_spares {} {
  global spare_kinds spare_tie spare_columns spare_rows spare_reach_um
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
    [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
  lassign $core cx0 cy0 cx1 cy1
  set boxes [spare_keepouts $block $dbu [[odb::dbDoubleProperty_find $block flow_halo_um] getValue]]
  set pitch_x [expr {($cx1 - $cx0) / $spare_columns}]
  set pitch_y [expr {($cy1 - $cy0) / $spare_rows}]

  # cluster centres
  set centres {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set x [expr {$cx0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$cy0 + ($row + 0.5) * $pitch_y}]
      if {[spare_inside $x $y $boxes]} {
        set moved [spare_move $x $y $boxes $core]
        if {$moved eq ""} {
          utl::error FLW 90 [format "spares: no free place near grid point %.1f %.1f" $x $y]
        }
        utl::info FLW 91 [format "spares: grid point %.1f %.1f moved to %.1f %.1f" $x $y {*}$moved]
        lassign $moved x y
      }
      lappend centres [list $x $y]
    }
  }

  # cells in rows of about 6 um around each centre, inputs on the cluster's tie cell
  set masters {}
  dict for {name count} $spare_kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 92 "spares: no master $name"
    }
    dict set masters $name $master
  }
  set tie_master [$db findMaster $spare_tie]
  set count 0
  set index 0
  foreach centre $centres {
    lassign $centre x y
    set prefix [format "spare_c%02d" $index]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    dict for {name number} $spare_kinds {
      regexp {^([A-Z0-9]+?)(x\w+)?_ASAP7} $name -> kind
      for {set i 0} {$i < $number} {incr i} {
        set inst [odb::dbInst_create $block [dict get $masters $name] ${prefix}_[string tolower $kind]_$i]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend cells $inst
      }
    }
    set row_length [expr {round(6.0 * $dbu)}]
    set left [expr {round($x * $dbu) - $row_length / 2}]
    set cursor 0
    set line 0
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$cursor + $width > $row_length} {
        set cursor 0
        incr line
      }
      $inst setLocation [expr {$left + $cursor}] [expr {round($y * $dbu) + ($line - 2) * $row_height}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + $width}]
      incr count
    }
    incr index
  }

  # supplies first, since global_connect passes over dont_touch cells; a dont_touch flop stops the tree
  # builder (ODB-0370), so only the gates, the tie cells and their nets are held
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_c*_lo [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  lassign [spare_reach $block $dbu $centres] worst worst_at
  utl::info FLW 93 [format "spares: %d cells in %d clusters, pitch %.1f x %.1f um, farthest point %.1f um from a cluster (at %s)" \
    $count [llength $centres] $pitch_x $pitch_y $worst $worst_at]
  if {$worst > $spare_reach_um} {
    utl::error FLW 94 [format "spares: a point lies %.1f um from the nearest cluster, over %.0f um" $worst $spare_reach_um]
  }
  odb::dbIntProperty_create $block flow_spare_clusters [llength $centres]
}
