set scan_chains 8
set scan_core_chains 7
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# the reset synchronisers stay plain, every other flop becomes a mux-d scan flop
proc scan_excluded {name} {
  return [regexp {^(u_core_rst|u_fab_rst)\.} $name]
}

# spare flip-flops (spare_*, flow/spares.tcl) hold no state of the function: their clock and inputs are tied,
# so they stay out of the chains; a functional flop on a tied clock still stops the stitch (FLW-0011, FLW-0014)
proc scan_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} continue
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set twin [$db findMaster [dict get $::scan_swap $size]_ASAP7_75t_$vt]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 10 "scan: $swapped flops swapped to mux-d scan flops"
}

# clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the flop whose output reaches this d input through buffers and inverters alone
proc scan_driver_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      return [$source getName]
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# links of flops in their chain order, a synchroniser's stages kept next to each other
proc scan_links {flops} {
  set block [ord::get_db_block]
  set next {}
  set follower {}
  foreach inst $flops {
    set name [$inst getName]
    if {![regexp {^(.*u_sync[^.]*)\.} $name -> prefix]} continue
    set source [scan_driver_flop $inst]
    if {$source ne "" && [string first $prefix. $source] == 0} {
      dict set next $source $name
      dict set follower $name 1
    }
  }
  set links {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $follower $name]} continue
    set link [list $inst]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend link [$block findInst $name]
    }
    lappend links $link
  }
  return $links
}

# order links in a serpentine of vertical stripes, then cut them into chains of equal length
proc scan_order {links count} {
  set stripe 10.0
  set keyed {}
  foreach link $links {
    lassign [[lindex $link 0] getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set column [expr {int($x / $stripe)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $link]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set total 0
  foreach link $ordered {
    incr total [llength $link]
  }
  set chains {}
  set chain {}
  set taken 0
  set index 0
  foreach link $ordered {
    lappend chain {*}$link
    incr taken [llength $link]
    if {$index < $count - 1 && $taken >= ($index + 1) * $total / double($count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set domains {core_clk {} fab_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [scan_spare $inst]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      utl::error FLW 11 "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }
  set chains [scan_order [scan_links [dict get $domains core_clk]] $::scan_core_chains]
  lappend chains [lindex [scan_order [scan_links [dict get $domains fab_clk]] 1] 0]
  set index 0
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # the port leaves its tie cell for the last flop's output
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port connect $net
    scan_prune $old
    utl::info FLW 12 "scan: chain $index has [llength $chain] flops"
    incr index
  }
}

# remove a net that no port uses any more, and the buffers and tie cells that drove only it
proc scan_prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_prune $input
    }
  }
}

# after the tree: the clock tree below a port, as nested lists of sinks
# A node is {flop INST} or {tree INST {children}} for a buffer, inverter or clock gate, whose children
# are the sinks of its output net; macros, plain registers and other pins are left out.
proc scan_tree_node {net visited} {
  upvar $visited seen
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend children [list flop $inst]
      continue
    }
    set output ""
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
      set output [$inst findITerm Y]
    }
    if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend children [list tree $inst [scan_tree_node [$output getNet] seen]]
  }
  return $children
}

proc scan_xy {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# the tree's nodes in depth-first order, each net's sinks taken nearest first from where the order stands,
# so that a leaf's flops follow each other and leaves under one buffer or clock gate stay together
proc scan_tree_order {children position order_var} {
  upvar $order_var order
  set left $children
  while {[llength $left]} {
    lassign $position px py
    set best -1
    set best_distance 0
    set index 0
    foreach child $left {
      lassign [scan_xy [lindex $child 1]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $left $best]
    set left [lreplace $left $best $best]
    if {[lindex $child 0] eq "flop"} {
      lappend order [lindex $child 1]
      set position [scan_xy [lindex $child 1]]
    } else {
      set position [scan_tree_order [lindex $child 2] [scan_xy [lindex $child 1]] order]
    }
  }
  return $position
}

# links in tree order: a link goes where its first flop stands
proc scan_tree_links {port flops} {
  set block [ord::get_db_block]
  set seen {}
  set tree [scan_tree_node [[$block findBTerm $port] getNet] seen]
  set order {}
  scan_tree_order $tree [list 0 0] order
  set first {}
  foreach link [scan_links $flops] {
    dict set first [[lindex $link 0] getName] $link
  }
  set links {}
  foreach inst $order {
    set name [$inst getName]
    if {[dict exists $first $name]} {
      lappend links [dict get $first $name]
      dict unset first $name
    }
  }
  if {[dict size $first]} {
    utl::error FLW 13 "scan: [dict size $first] links of $port not found below its tree, first [lindex [dict keys $first] 0]"
  }
  return $links
}

# cut links in order into chains of equal length
proc scan_cut {ordered count} {
  set total 0
  foreach link $ordered {
    incr total [llength $link]
  }
  set chains {}
  set chain {}
  set taken 0
  set index 0
  foreach link $ordered {
    lappend chain {*}$link
    incr taken [llength $link]
    if {$index < $count - 1 && $taken >= ($index + 1) * $total / double($count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# remove a buffer or inverter that drives nothing any more, and those before it that then drive nothing
proc scan_prune_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [scan_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ::scan_pruned
  scan_prune_buffers $input
}

# stitch the chains again once the tree is built: each domain's flops in the order of its tree (clock gate,
# then leaf buffer, then place within the leaf), cut into the same number of chains as before
proc scan_restitch {} {
  set block [ord::get_db_block]
  set domains {core_clk {} fab_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [scan_spare $inst]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      utl::error FLW 14 "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }
  set chains [scan_cut [scan_tree_links core_clk [dict get $domains core_clk]] $::scan_core_chains]
  lappend chains [lindex [scan_cut [scan_tree_links fab_clk [dict get $domains fab_clk]] 1] 0]

  # each chain's head net (behind the port's buffers) and the pin that its last flop drives
  set heads {}
  set tails {}
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $sinks 0] getInst] getMaster] getName]]} break
      set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
    }
    lappend heads $net
    set port [$block findBTerm "scan_out\[$index\]"]
    set driver [scan_driver [$port getNet]]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      lappend tails [[$driver getInst] findITerm A]
    } else {
      lappend tails $port
    }
  }

  # every scan input off its net, then the chains in their new order
  set old_nets {}
  foreach chain $chains {
    foreach inst $chain {
      set iterm [$inst findITerm SI]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set old_nets [$net getName] $net
      }
      $iterm disconnect
    }
  }
  foreach tail $tails {
    set net [$tail getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
    }
    $tail disconnect
  }
  set index 0
  foreach chain $chains head $heads tail $tails {
    set net $head
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $tail connect $net
    utl::info FLW 15 "scan: chain $index stitched again with [llength $chain] flops"
    incr index
  }
  set ::scan_pruned 0
  dict for {name net} $old_nets {
    if {[$block findNet $name] ne "NULL"} {
      scan_prune_buffers $net
    }
  }
  utl::info FLW 16 "scan: $::scan_pruned buffers that drove only scan inputs removed"
}

# the chains as they stand, traced from each scan_in port through buffers and inverters
proc scan_trace {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set chain {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set seen {}
    while {$net ne "NULL" && [llength $chain] < 20000} {
      set next ""
      set front [list $net]
      while {[llength $front] && $next eq ""} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
            break
          }
          if {[regexp {^(BUF|INV|HB)} $master] && ![dict exists $seen [$inst getName]]} {
            dict set seen [$inst getName] 1
            lappend front [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq ""} break
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $chain
  }
  return $chains
}

# the clock gate above a flop's leaf, or the port for an ungated flop
proc scan_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# links by where their two flops hang on the tree: the same leaf net, leaves on one net (branch), other leaves
# below the same clock gate or both ungated (tree), or below different gates or one gated and one not (gate);
# with each class's count and placed distance from output pin to scan input
proc scan_link_report {label} {
  set counts {leaf 0 branch 0 tree 0 gate 0}
  set lengths {leaf 0 branch 0 tree 0 gate 0}
  set chains [scan_trace]
  set flops 0
  foreach chain $chains {
    incr flops [llength $chain]
    set previous ""
    foreach inst $chain {
      if {$previous ne ""} {
        set a [[$previous findITerm CLK] getNet]
        set b [[$inst findITerm CLK] getNet]
        if {$a eq $b} {
          set class leaf
        } else {
          set da [scan_driver $a]
          set db [scan_driver $b]
          set ia [expr {$da eq "" ? "" : [[$da getInst] findITerm A]}]
          set ib [expr {$db eq "" ? "" : [[$db getInst] findITerm A]}]
          if {$ia ne "" && $ib ne "" && $ia ne "NULL" && $ib ne "NULL" && [$ia getNet] eq [$ib getNet]} {
            set class branch
          } elseif {[scan_gate_of $a] eq [scan_gate_of $b]} {
            set class tree
          } else {
            set class gate
          }
        }
        lassign [[$previous findITerm QN] getAvgXY] found ax ay
        lassign [[$inst findITerm SI] getAvgXY] found bx by
        dict incr counts $class
        dict set lengths $class [expr {[dict get $lengths $class] + abs($ax - $bx) + abs($ay - $by)}]
      }
      set previous $inst
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set text "scan links $label: [llength $chains] chains of [lmap chain $chains {llength $chain}] flops"
  set total 0
  foreach class {leaf branch tree gate} {
    append text ", $class [dict get $counts $class] ([format %.0f [expr {[dict get $lengths $class] / double($dbu)}]] um)"
    set total [expr {$total + [dict get $lengths $class]}]
  }
  append text ", placed distance [format %.0f [expr {$total / double($dbu)}]] um"
  utl::info FLW 17 $text
}
