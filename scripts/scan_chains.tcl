set input $::env(SCAN_INPUT)
set work $::env(SCAN_WORK)
set core_chains 7
set chain_count 8
set failures 0
source scripts/spare_cells.tcl

proc fail {text} {
  puts "FAIL [string map {\\ {}} $text]"
  incr ::failures
}

# design
if {[string match *.odb $input]} {
  read_db $input
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $input
  link_design algoma_rip
}
set block [ord::get_db_block]

# bad case, applied before or after the trace
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "case: $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_} [[$inst getMaster] getName]
}

# inversion of a buffer or inverter
proc inversion {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUFx|HB\dx|CKBUF)} $master]} {
    return 0
  }
  if {[regexp {^(INVx|CKINV)} $master]} {
    return 1
  }
  return ""
}

proc single_pin {inst direction} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {$direction eq "in" && [$iterm isInputSignal]} {
      lappend found $iterm
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

# scan loads of a net, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_register $inst]} {
        lappend loads [list flop $inst $parity]
        continue
      }
      set flip [inversion $inst]
      if {$flip eq ""} continue
      set output [single_pin $inst out]
      if {$output ne ""} {
        lappend queue [list [$output getNet] [expr {$parity ^ $flip}]]
      }
    }
  }
  return $loads
}

# clock port of a register
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[inversion $driver] ne ""} {
      set net [[single_pin $driver in] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "unresolved"
}

if {[llength [info procs case_before_trace]]} {
  case_before_trace
}

# registers
# unused spare flops are left out by name, since their clock and scan pins are tied until an ECO uses them
set registers {}
set reset_flops {}
set spares 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {[spare_unused $inst]} {
    incr spares
  } elseif {[regexp {^(u_core_rst|u_fab_rst)\.} [$inst getName]]} {
    lappend reset_flops $inst
  } else {
    lappend registers $inst
  }
}
puts "registers: [llength $registers] scan candidates, [llength $reset_flops] in the reset synchronisers, $spares unused spares"
if {![llength $registers]} {
  fail "no registers in $input"
}
foreach prefix {u_core_rst u_fab_rst} {
  set count 0
  foreach inst $reset_flops {
    if {[string match $prefix.* [$inst getName]]} {
      incr count
    }
  }
  if {$count != 2} {
    fail "reset synchroniser $prefix has $count flops, expected 2"
  }
}

# chains, traced from the scan_in ports
set position {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain {}
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index: scan_in\[$index\] missing or unconnected"
    lappend chains {}
    continue
  }
  set net [$port getNet]
  set parity 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lassign $load kind object
        lappend names [expr {$kind eq "flop" ? [$object getName] : $object}]
      }
      set from [expr {[llength $chain] ? [lindex $chain end 0] : "scan_in\[$index\]"}]
      fail "chain $index: $from reaches [llength $loads] scan loads ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $loads 0] kind object flip
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        fail "chain $index ends on $object"
      }
      set end [list $object [expr {$parity ^ $flip}]]
      break
    }
    set name [$object getName]
    if {[dict exists $position $name]} {
      fail "chain $index: $name is reached again (loop or crossing chains)"
      break
    }
    set parity [expr {$parity ^ $flip ^ 1}]
    lappend chain [list $name $parity [clock_root $object]]
    dict set position $name [list $index [llength $chain]]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $index: $name has no QN net"
      break
    }
  }
  if {$end eq ""} {
    fail "chain $index: does not reach scan_out\[$index\]"
  }
  lappend chains [list $chain $end]
}

# intent
set lengths {core_clk {} fab_clk {}}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] chain end
  set clock [expr {$index < $core_chains ? "core_clk" : "fab_clk"}]
  dict lappend lengths $clock [llength $chain]
  puts "chain $index: [llength $chain] flops on $clock, scan_out parity [expr {[llength $end] ? [lindex $end 1] : {-}}]"
  if {![llength $chain]} {
    fail "chain $index is empty"
    continue
  }
  set wrong 0
  foreach link $chain {
    lassign $link name parity root
    if {$root ne $clock} {
      if {$wrong < 5} {
        fail "chain $index: $name is clocked from $root, chain runs on $clock"
      }
      incr wrong
    }
  }
  if {$wrong} {
    fail "chain $index: $wrong flops off $clock"
  }
  set last [lindex $chain end 0]
  if {[regexp {\.u_sync[^.]*\.stage1\M} $last]} {
    fail "chain $index ends on synchroniser first stage $last"
  }
}
set first_stages 0
foreach inst $registers {
  if {[regexp {\.u_sync[^.]*\.stage1\M} [$inst getName]]} {
    incr first_stages
  }
}
if {!$first_stages} {
  fail "no synchroniser first stage found by name, the end-of-chain rule cannot be checked"
}
dict for {clock counts} $lengths {
  if {[llength $counts] && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "$clock chains differ by more than one flop: $counts"
  }
}

# coverage
set missing 0
foreach inst $registers {
  if {![dict exists $position [$inst getName]]} {
    if {$missing < 5} {
      fail "[$inst getName] ([[$inst getMaster] getName]) is on no chain"
    }
    incr missing
  }
}
if {$missing} {
  fail "$missing registers are on no chain"
}
foreach inst $reset_flops {
  if {[dict exists $position [$inst getName]]} {
    fail "reset synchroniser flop [$inst getName] is on chain [lindex [dict get $position [$inst getName]] 0]"
  }
}

# chain list for the testbench
set handle [open $work/chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] chain end
  set out_parity [expr {[llength $end] ? [lindex $end 1] : 0}]
  set clock [expr {$index < $core_chains ? "core_clk" : "fab_clk"}]
  puts $handle "chain $index $clock [llength $chain] $out_parity"
  set place 0
  foreach link $chain {
    lassign $link name parity
    puts $handle "flop $index [incr place] $parity $name"
  }
}
close $handle

if {[llength [info procs case_after_trace]]} {
  case_after_trace
}

# shift cone
# only the cells behind scan inputs, scan enables, clock pins and scan_out ports are kept. Clock gate
# enables and register data inputs are left open and read as x, so any dependence of the shift on the
# functional logic shows up
proc shift_cone {} {
  global block
  set keep {}
  set seen {}
  set queue {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      set pins {SI SE CLK}
    } elseif {[string match ICG* $master]} {
      set pins {SE CLK}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $keep [$inst getId]]} continue
      dict set keep [$inst getId] 1
      if {[is_register $inst]} continue
      set gate [string match ICG* [[$inst getMaster] getName]]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {$gate && [[$input getMTerm] getName] eq "ENA"} continue
        lappend queue [$input getNet]
      }
    }
  }
  set kept 0
  set removed 0

  # the spare gates and their tie nets are dont_touch, which blocks their removal here
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[is_register $inst]} continue
    if {[dict exists $keep [$inst getId]]} {
      incr kept
      continue
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "shift cone: $kept cells kept besides the registers, $removed removed"
}

if {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
  if {$::env(SCAN_CONE) eq "1"} {
    shift_cone
  }
  # fill and tap cells have no pins to simulate, and the routed design holds some 400,000 of them
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(SCAN_NETLIST)
}

if {$failures} {
  puts "INTENT FAIL $failures problems"
  exit 1
}
puts "INTENT PASS [llength $registers] flops on $chain_count chains"
