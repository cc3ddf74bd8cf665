set scan_chains 8
set scan_core_chains 7
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# the reset synchronisers stay plain, every other flop becomes a mux-d scan flop
proc scan_excluded {name} {
  return [regexp {^(u_core_rst|u_fab_rst)\.} $name]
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
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
