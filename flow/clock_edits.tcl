# the port's driver then loads one pin beside the port and not the wire to the tree's first repeater
proc buffer_clock_port {port_name master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master clkbuf_port_$port_name]
  set net [odb::dbNet_create $block ${port_name}_port_buffered]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {max(min([$pin yMin], [$core yMax] - [$master getHeight]), [$core yMin])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 54 "cts: $port_name buffered by $master_name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# a clock gate whose output feeds one buffer, the root of the tree below it, drives that root's loads itself,
# in a stronger cell, where the branch below it ends after the latest sink that waits behind no clock gate
# Taking the root out moves the whole branch earlier. That serves the insertion delay only on a branch later
# than the ungated tree, which no edit here moves; on an earlier branch it only widens the skew to the
# registers that launch into it. In run r16 every gate that fed at most four buffers lost its root, and the
# second window's rows, already early, then captured 50.6 ps before the sequencer's step start on the routed
# design, against the plan's 50 ps. flow/cts.tcl calls this after trim_delay_buffers, which sets the ungated
# tree's latest register.
proc collapse_gate_roots {clock gate_master_name max_fanout} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate_master_name]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [clock_sink_arrivals $clock]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gated {}
  foreach inst $gates {
    foreach sink [clock_cone [[$inst findITerm GCLK] getNet]] {
      dict set gated $sink 1
    }
  }
  set free {}
  dict for {sink arrival} $arrivals {
    if {![dict exists $gated $sink] && ![string match ICG* [[[$block findInst [lindex [split $sink /] 0]] getMaster] getName]]} {
      lappend free $arrival
    }
  }
  if {[llength $free] == 0} {
    utl::error FLW 59 "cts: no sink of $clock waits behind no clock gate"
  }
  set floor [tcl::mathfunc::max {*}$free]
  set collapsed 0
  set kept 0
  foreach inst $gates {
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    set root_net [[$root findITerm Y] getNet]
    if {[llength [$root_net getITerms]] - 1 > $max_fanout} continue
    set times {}
    foreach sink [clock_cone $net] {
      if {[dict exists $arrivals $sink]} {
        lappend times [dict get $arrivals $sink]
      }
    }
    if {[llength $times] == 0} continue
    set late [tcl::mathfunc::max {*}$times]
    if {$late <= $floor} {
      utl::info FLW 60 "cts: [$inst getName] keeps its root buffer, its branch ends at [format %.1f $late] ps"
      incr kept
      continue
    }
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    $inst swapMaster $gate_master
    incr collapsed
  }
  utl::info FLW 55 "cts: $collapsed clock gates drive their tree's first level, up to $max_fanout buffers, in $gate_master_name; $kept keep their root, their branches ending before the ungated tree's latest sink at [format %.1f $floor] ps"
}

# arrival of every sink of the clock, late, at the slow corner, by the database's pin names
proc clock_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
    }
  }
  return $arrivals
}

# the sinks below a clock net, through buffers and clock gates
proc clock_cone {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[clock_cone [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[clock_cone [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc clock_delay_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Delay buffers come off where the branch below them ends more than the tolerance after the latest sink that
# waits behind none, and its earliest sink would not arrive more than the tolerance before the earliest sink of
# the tree without it. With core_clk's own trees sized as below, the register tree's earliest sink on run
# r17's placement would have come 0.5 ps before the tree's earliest without delaybuf_17, which a bound with
# no tolerance kept in place: its registers then ended at 362.4 ps on the estimate.
# One buffer comes off a round, the one whose branch ends latest, and of buffers in line above one another,
# which share that latest sink, the highest, whose branch holds the most sinks; the arrivals are then timed
# again. A branch may end before that latest free sink once its buffer is off: the earliest sink bounds the
# skew, and the insertion delay only gains.
# In run r17 the branch below delaybuf_11 (the feature window's next-word gate and the scalar registers' gate)
# routed latest at 354.8 ps: the rule then also kept every branch from ending more than the tolerance before
# the latest free sink, so that buffer stayed. In a probe on run r17's placement with that condition dropped
# alone, delaybuf_10 below it, which holds the same latest sink but fewer sinks, came off first, and
# delaybuf_11 then stayed, since its earliest sink had moved earlier with delaybuf_10 gone.
proc trim_delay_buffers {clock tolerance rounds} {
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [clock_sink_arrivals $clock]
    set global_min [tcl::mathfunc::min {*}[dict values $arrivals]]
    set delayed {}
    set candidates {}
    foreach buffer [clock_delay_buffers] {
      set cone [clock_cone [[$buffer findITerm Y] getNet]]
      set times {}
      foreach sink $cone {
        if {[dict exists $arrivals $sink]} {
          lappend times [dict get $arrivals $sink]
          dict set delayed $sink 1
        }
      }
      if {[llength $times] == 0} continue
      set in [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
      set out [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
      lappend candidates [list $buffer [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] [expr {$out - $in}] \
        [llength $times]]
    }
    set free {}
    dict for {sink arrival} $arrivals {
      if {![dict exists $delayed $sink]} {
        lappend free $arrival
      }
    }
    if {[llength $free] == 0} {
      utl::warn FLW 57 "cts: every sink waits behind a delay buffer; none taken off"
      break
    }
    set target [tcl::mathfunc::max {*}$free]
    set best ""
    set best_late 0
    set best_sinks 0
    foreach candidate $candidates {
      lassign $candidate buffer late early delay sinks
      if {$late <= $target + $tolerance} continue
      if {$early - $delay < $global_min - $tolerance} continue
      if {$late > $best_late + 0.05 || ($late > $best_late - 0.05 && $sinks > $best_sinks)} {
        set best $buffer
        set best_late $late
        set best_sinks $sinks
      }
    }
    if {$best eq ""} break
    set in_net [[$best findITerm A] getNet]
    set out_net [[$best findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    utl::info FLW 58 "cts: [$best getName] off, its branch ended at [format %.1f $best_late] ps against [format %.1f $target] ps"
    odb::dbInst_destroy $best
    odb::dbNet_destroy $out_net
    incr removed
  }
  estimate_parasitics -placement
  set arrivals [clock_sink_arrivals $clock]
  utl::info FLW 56 "cts: $removed delay buffers taken off; sinks arrive from [format %.1f [tcl::mathfunc::min {*}[dict values $arrivals]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $arrivals]]] ps on the placement estimate"
}

# The buffers of the clock's own trees (the tree to the clock gates and the ungated register tree) above their
# leaves go from BUFx24 to BUFx16f, the port's buffer excepted: the BUFx24's input load slows the stage before
# it by more than its drive gains on these nets. Probes on run r17's placement at 8 threads, through the
# global-routing stage, with the delay-buffer trim as it stands:
# - as built (BUFx24 kept): the register tree's latest sink 347.9 ps on the global-routing estimate, and
#   353.7 ps routed;
# - every tree's buffers above the leaves in BUFx16f, the gated trees' included: the register tree's latest
#   sink 332.3 ps, but some gated branches below the labels' gates then came out early, which kept
#   delaybuf_14 in place, and the labels' registers behind it ended at 347.3 ps;
# - every buffer above the leaves in BUFx24: sinks 310.6 to 362.1 ps on the placement estimate, against
#   300.0 to 351.2 ps as built.
# The gated trees' buffers therefore keep the builder's sizes.
proc size_tree_buffers {clock from_name to_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $to_name]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $from_name || ![string match clkbuf_* $name] || [string match clkbuf_port* $name]} continue
    if {![string match *_$clock $name] && ![string match *_${clock}_regs $name]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$load isSequential] && ![string match ICG* [$load getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} continue
    $inst swapMaster $master
    incr swapped
  }
  utl::info FLW 75 "cts: $swapped buffers of the $clock trees above their leaves from $from_name to $to_name"
}

# the macros' branch buffers hang on a buffer of their own, some buffers up the trunk above the register
# tree's root net, so that each macro clocks ahead of the registers that launch into it
# The macros' view asks for 50 ps of hold at every corner, which run r21 met with 1,401 delay cells on their
# inputs. On its routed database the paths into the macros had 144 to 451 ps of setup at SS, and a feed two
# buffers above core_clk_regs gave the macros 27 to 80 ps of lead at FF on the placement estimate.
proc lead_macro_clocks {root_name master_name levels} {
  set block [ord::get_db_block]
  set net [$block findNet $root_name]
  if {$net eq "NULL"} {
    utl::error FLW 84 "cts: no clock net $root_name to lead the macros from"
  }
  set anchor ""
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set anchor $driver
    set net [[$anchor findITerm A] getNet]
  }
  if {$anchor eq ""} {
    utl::error FLW 84 "cts: $root_name has no buffer above it"
  }

  set master [[ord::get_db] findMaster $master_name]
  set lead [odb::dbInst_create $block $master macro_clock_lead]
  set lead_net [odb::dbNet_create $block macro_clock_lead_net]
  $lead_net setSigType CLOCK
  [$lead findITerm A] connect $net
  [$lead findITerm Y] connect $lead_net
  lassign [$anchor getLocation] x y
  $lead setLocation $x $y
  $lead setPlacementStatus PLACED

  # branch copies, and macro buffers that hang on a tree net without one
  set fed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} continue
    if {[string match macro_clock_branch_* $name] || ([string match macro_clock_buffer_* $name] \
        && ![string match macro_clock_branch_net_* [[$input getNet] getName]])} {
      $input disconnect
      $input connect $lead_net
      incr fed
    }
  }
  utl::info FLW 84 "cts: $fed macro clock feeds on $master_name macro_clock_lead, from [$net getName] above [$anchor getName]"
}

# the branch buffers of every tree, above the leaves, move to the median of their pins (their loads and the
# pin that drives them), where the builder left them more than min_shift um from it, and out of the macros
# The builder assigns sinks to its branches by count, not by place, and puts the branch buffers at the
# points of its H-tree: on run r23's placement clkbuf_4_13__f_core_clk_regs stood at x = 184 um and drove
# nine of its ten leaves at x = 104 to 129 um, and clkbuf_4_2__f stood at x = 41 um with leaves up to
# x = 96 um; those leaves' registers ended 35 to 44 ps after the clock's mean arrival on the placement
# estimate, the kNN output buffer's among them. Probe r23b, the tree stage on run r23's placement with this
# and rehome_far_registers: the latest sink 354.7 -> 339.5 ps, the port registers' latest +42.5 -> +23.0 ps
# against the mean, WNS +0.4 -> +10.0 ps, hold cells 186 -> 54, all on the placement estimate.
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc recentre_tree_buffers {min_shift halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
        [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
    }
  }
  set moved 0
  set shifts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_[0-9]} $name]} continue
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential] && ![string match ICG* [[$load getMaster] getName]]} {
        set leaf 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {$leaf || [llength $xs] == 0} continue
    set driver [tree_driver [[$inst findITerm A] getNet]]
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {round([median $xs]) - $width / 2}]
    set y [expr {round([median $ys]) - $height / 2}]
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
      # out of the macro by the shortest way
      set ways [list [list [expr {$x + $width - $x0}] [expr {$x0 - $width}] $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y + $height - $y0}] $x [expr {$y0 - $height}]] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $ways] 0] cost x y
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    lassign [$inst getLocation] old_x old_y
    set shift [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    if {$shift < $min_shift} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend shifts $shift
    incr moved
  }
  set largest [expr {[llength $shifts] ? [tcl::mathfunc::max {*}$shifts] : 0}]
  utl::info FLW 85 "cts: $moved tree buffers above the leaves moved to the median of their pins, by up to [format %.1f $largest] um"
}

# registers still further than reach um from their leaf buffer, once the leaves of the same parent net have
# taken what they could, move to the nearest leaf of the same clock gate (or of the ungated tree) that stands
# at least gain um nearer and holds fewer than limit pins
# On run r23's placement 124 registers stayed 20 to 51 um from their leaf, among them six registers of the
# kNN output buffer beside the px_ pins at x = 159 to 164 um on a leaf at x = 113 um, 27 ps after the clock's
# mean arrival on the placement estimate once the branch buffers stood at their pins' median. A leaf buffer
# of their own, fed from the old leaf's parent net, put them at 40 ps, since that net then reached 104 um, and
# the tree stage then held 843 hold cells; moved to a leaf of their gate they arrive within 23 ps (probe r23b:
# 60 registers moved, 64 stay over 20 um).
proc clock_domain {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      # the clock port's own net, which tells core_clk's ungated tree from fab_clk's
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc rehome_far_registers {reach gain limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [tree_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set registers 0
    foreach sink [$net getITerms] {
      set flop [$sink getInst]
      if {![$sink isInputSignal] || ![[$flop getMaster] isSequential] || [string match ICG* [[$flop getMaster] getName]]} continue
      incr registers
      lassign [$sink getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance > $reach} {
        lappend far [list $sink $distance]
      }
    }
    if {$registers && [clock_domain $net] ne ""} {
      dict lappend leaves [clock_domain $net] [list $net $driver_x $driver_y]
    }
  }
  set moved 0
  set left 0
  foreach entry $far {
    lassign $entry sink distance
    set domain [clock_domain [$sink getNet]]
    if {$domain eq ""} {
      incr left
      continue
    }
    lassign [$sink getAvgXY] found x y
    set best ""
    set nearest [expr {$distance - $gain}]
    foreach leaf [expr {[dict exists $leaves $domain] ? [dict get $leaves $domain] : {}}] {
      lassign $leaf net leaf_x leaf_y
      set d [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      if {$d < $nearest && [llength [$net getITerms]] <= $limit} {
        set nearest $d
        set best $net
      }
    }
    if {$best eq ""} {
      incr left
      continue
    }
    $sink disconnect
    $sink connect $best
    incr moved
  }
  utl::info FLW 86 "cts: $moved registers over $reach um from their leaf moved to a leaf of their clock gate at least $gain um nearer; $left stay"
}

# the ungated register tree's root buffers (the builder's root and the buffer that feeds it alone) move along
# the line to the trunk's buffer above them, in steps of step um up to steps steps, to the place where the
# tree's latest register arrives earliest on the placement estimate
# The builder puts the root at the centre of its registers, but the trunk comes from the clock port at the
# die's left edge, and most of the ungated registers lie west of the centre. In run r24 the root stood at
# x = 162 um, 39 um east of the trunk's last delay buffer, and its west branch buffer at x = 35 um: the
# west half's registers ended latest, at 339.5 ps on the tree stage's estimate (352.0 ps routed), against
# 323 to 325 ps for the east half. On run r24's tree-stage database the root 20 um west gave the ungated
# tree's latest register 328.6 ps, with the east half at 327 to 329 ps; 40 um gave 335.9 ps and 60 um
# 353.2 ps, as the east half then ended latest.
proc place_register_root {clock root_name step steps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 87 "cts: no register tree root $root_name"
  }
  set movers [list $root]
  set feed [tree_driver [[$root findITerm A] getNet]]
  if {$feed eq ""} {
    utl::error FLW 87 "cts: $root_name has no driver"
  }
  set upstream [$feed getInst]
  if {[string match BUF* [[$upstream getMaster] getName]] && [llength [[$feed getNet] getITerms]] == 2} {
    lappend movers $upstream
    set feed [tree_driver [[$upstream findITerm A] getNet]]
    if {$feed eq ""} {
      utl::error FLW 87 "cts: [$upstream getName] has no driver"
    }
  }
  lassign [[lindex $movers 0] getLocation] x0 y0
  lassign [$feed getAvgXY] found feed_x feed_y
  set length [expr {hypot($feed_x - $x0, $feed_y - $y0) / $dbu}]
  set origins {}
  foreach inst $movers {
    lappend origins [$inst getLocation]
  }
  set sinks [clock_cone [[$root findITerm Y] getNet]]
  set results {}
  set best_shift 0
  set best_late 1e9
  for {set index 0} {$index <= $steps} {incr index} {
    set shift [expr {min($index * $step, $length)}]
    set fraction [expr {$length > 0 ? $shift / $length : 0}]
    foreach inst $movers origin $origins {
      lassign $origin x y
      $inst setLocation [expr {round($x + ($feed_x - $x0) * $fraction)}] [expr {round($y + ($feed_y - $y0) * $fraction)}]
    }
    estimate_parasitics -placement
    set arrivals [clock_sink_arrivals $clock]
    set times {}
    foreach sink $sinks {
      if {[dict exists $arrivals $sink]} {
        lappend times [dict get $arrivals $sink]
      }
    }
    if {[llength $times] == 0} {
      utl::error FLW 87 "cts: no timed register below $root_name"
    }
    set late [tcl::mathfunc::max {*}$times]
    lappend results "[format %.0f $shift] um [format %.1f $late] ps"
    if {$late < $best_late - 0.05} {
      set best_late $late
      set best_shift $shift
    }
    if {$shift >= $length} break
  }
  set fraction [expr {$length > 0 ? $best_shift / $length : 0}]
  foreach inst $movers origin $origins {
    lassign $origin x y
    $inst setLocation [expr {round($x + ($feed_x - $x0) * $fraction)}] [expr {round($y + ($feed_y - $y0) * $fraction)}]
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  utl::info FLW 87 "cts: $root_name moved [format %.0f $best_shift] um towards [[$feed getInst] getName], its latest register at [format %.1f $best_late] ps (tried [join $results {, }])"
}
