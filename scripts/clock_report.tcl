foreach {name value} [list OUT [file dirname $::env(ODB)] PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
    FLOW_SDC constraints/func.sdc NUM_THREADS 2] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
set limits {CLOCK_INSERTION_PS 350 CLOCK_SKEW_PS 50 CLOCK_PORT_PS 30 CLOCK_PATHS 500}
dict for {name value} $limits {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set limits $name $::env($name)
  }
}
set insertion_limit [dict get $limits CLOCK_INSERTION_PS]
set skew_limit [dict get $limits CLOCK_SKEW_PS]
set port_limit [dict get $limits CLOCK_PORT_PS]
set path_count [dict get $limits CLOCK_PATHS]

# the slow corner alone, with the tree propagated
set ::env(VIEW) slow
source flow/setup.tcl
set ::clock_tree_built 1
source scripts/spare_cells.tcl
load_stage $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner slow $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
}
set block [ord::get_db_block]

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}
proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# buffer levels from the clock port, through buffers, inverters and clock gates
set depths {}
proc net_depth {net} {
  set chain {}
  set depth -1
  for {set step 0} {$step < 64} {incr step} {
    if {[dict exists $::depths [$net getName]]} {
      set depth [dict get $::depths [$net getName]]
      break
    }
    if {[llength [$net getBTerms]]} {
      set depth 0
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$input eq "" || [[$iterm getMTerm] getName] eq "CLK"} {
        set input $iterm
      }
    }
    if {$input eq ""} break
    lappend chain $net
    set net [$input getNet]
  }
  if {$depth >= 0} {
    foreach level [lreverse $chain] {
      incr depth
      dict set ::depths [$level getName] $depth
    }
  }
  return $depth
}

# sinks: register clock pins without the clock gates, and macro clock pins
# unused spare flops are left out by name, since their clock is tied until an ECO uses them
set sinks {}
set unclocked {}
set candidates {}
foreach pin [all_registers -clock_pins] {
  if {[spare_unused [sta::sta_to_db_inst [$pin instance]]]} continue
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend candidates $pin register
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend candidates $pin macro
    }
  }
}
foreach {pin kind} $candidates {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set iterm [sta::sta_to_db_pin $pin]
  set depth [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? -1 : [net_depth [$iterm getNet]]}]
  set parts [split [get_full_name [$pin instance]] .]
  if {[llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  } elseif {[llength $parts] == 2} {
    set unit [lindex $parts 0]
  } else {
    set unit top
  }
  dict set sinks $name [dict create clock $clock arrival $arrival depth $depth unit $unit kind $kind \
    instance [[sta::sta_to_db_inst [$pin instance]] getName]]
}
if {[llength $unclocked]} {
  check sink_clocks 0 "[llength $unclocked] sinks with no clock, several clocks or no arrival: [lrange $unclocked 0 2]"
} else {
  check sink_clocks 1 "[dict size $sinks] sinks, each on one clock"
}

# insertion delay per clock: latest rise at the slow corner
puts "\nclock arrival at the slow corner, late, ps"
puts [format "%-9s %6s %6s %8s %8s %8s %8s %7s" clock sinks macros min mean max spread levels]
set means {}
foreach clock {core_clk fab_clk} {
  set arrivals {}
  set levels {}
  set macros 0
  set on_port 0
  foreach {name sink} $sinks {
    if {[dict get $sink clock] ne $clock} continue
    lappend arrivals [dict get $sink arrival]
    lappend levels [dict get $sink depth]
    if {[dict get $sink kind] eq "macro"} {
      incr macros
    }
    if {[dict get $sink depth] == 0} {
      incr on_port
    }
  }
  if {[llength $arrivals] == 0} {
    check ${clock}_sinks 0 "no sinks found"
    continue
  }
  lassign [stats $arrivals] minimum mean maximum
  dict set means $clock $mean
  puts [format "%-9s %6d %6d %8.1f %8.1f %8.1f %8.1f %3d-%-3d" $clock [llength $arrivals] $macros $minimum $mean $maximum \
    [expr {$maximum - $minimum}] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
  check ${clock}_tree [expr {$on_port == 0 && [tcl::mathfunc::min {*}$levels] > 0}] \
    "$on_port of [llength $arrivals] sinks on the port net, [llength [lsearch -all $levels -1]] with no path to the port"
  check ${clock}_insertion [expr {$maximum < $insertion_limit}] \
    [format "insertion delay %.1f ps, limit %.1f ps" $maximum $insertion_limit]
}

# spread by unit
puts "\nclock arrival by unit, ps"
puts [format "%-9s %-28s %6s %8s %8s %8s" clock unit sinks min max spread]
set units {}
foreach {name sink} $sinks {
  dict lappend units [list [dict get $sink clock] [dict get $sink unit]] [dict get $sink arrival]
}
foreach key [lsort -index 0 [lsort -index 1 [dict keys $units]]] {
  set arrivals [dict get $units $key]
  lassign [stats $arrivals] minimum mean maximum
  puts [format "%-9s %-28s %6d %8.1f %8.1f %8.1f" {*}$key [llength $arrivals] $minimum $maximum [expr {$maximum - $minimum}]]
}

# skew on the worst setup and hold paths between sinks of one clock
# both ends take the late arrival, so the figure is the skew of the tree itself without the early and late derate
# The macros are clocked ahead of their registers on purpose, for their input hold, so pairs with a macro are
# left out here and each macro's lead is listed below.
set pairs {}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count $path_count] {
    if {![$end is_check]} continue
    set capture [get_full_name [get_property $end endpoint_clock_pin]]
    set launch ""
    foreach pin [lreverse [[$end path] pins]] {
      if {[dict exists $sinks [get_full_name $pin]]} {
        set launch [get_full_name $pin]
        break
      }
    }
    if {$launch eq "" || ![dict exists $sinks $capture]} continue
    if {[dict get $sinks $launch clock] ne [dict get $sinks $capture clock]} continue
    if {[dict get $sinks $launch kind] eq "macro" || [dict get $sinks $capture kind] eq "macro"} continue
    set skew [expr {[dict get $sinks $launch arrival] - [dict get $sinks $capture arrival]}]
    lappend pairs [list $skew [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $end slack] $launch $capture]
  }
}
puts "\nskew between sinks of one path, launch minus capture, ps"
puts [format "%-5s %8s %8s  %s" check skew slack "launch -> capture"]
set pairs [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0])}}}} $pairs]
foreach pair [lrange $pairs 0 9] {
  lassign $pair skew kind slack launch capture
  puts [format "%-5s %8.1f %8.1f  %s -> %s" $kind $skew $slack $launch $capture]
}
foreach kind {setup hold} {
  puts [format "sta worst %s skew, with uncertainty and derate: %.1f ps" $kind \
    [sta::time_sta_ui [sta::worst_clk_skew_cmd $kind 0]]]
}
if {[llength $pairs] == 0} {
  check skew 0 "no register pairs found on the worst $path_count setup and hold paths"
} else {
  set worst [lindex $pairs 0]
  check skew [expr {abs([lindex $worst 0]) < $skew_limit}] \
    [format "largest %.1f ps over %d pairs, limit %.1f ps" [lindex $worst 0] [llength $pairs] $skew_limit]
}

set registers {}
foreach {name sink} $sinks {
  dict set registers [dict get $sink instance] $name
}
# port registers: those on a timed path from or to a pt_*, px_*, ahb_* or scan_in/scan_out port, found through
# the netlist across any logic up to the first register or macro, as sign-off's port budgets count them from the
# clock's mean arrival (a register reached only at its scan input SI or enable SE is left out, since the
# functional mode holds scan_en at 0)
# Until run r23 the search crossed buffers and inverters alone, and missed the kNN output buffer's spare_data
# registers behind px_tready, which sign-off then found 62.0 ps after the mean.
set port_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(pt|px|ahb)_} $port -> interface]} {
    if {![regexp {^scan_(in|out)\[} $port]} continue
    set interface scan
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[dict exists $registers [$inst getName]] && !($input && [[$iterm getMTerm] getName] in {SI SE})} {
          dict set port_registers [dict get $registers [$inst getName]] $interface
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL"} continue
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}
puts "\nport registers against the mean arrival of their clock, ps"
puts [format "%-9s %-9s %6s %8s %8s %8s" interface clock sinks min max worst]
set worst_offset 0.0
set worst_pin ""
foreach interface {pt px ahb scan} {
  set offsets {}
  foreach {name found} $port_registers {
    if {$found ne $interface} continue
    set clock [dict get $sinks $name clock]
    set offset [expr {[dict get $sinks $name arrival] - [dict get $means $clock]}]
    dict lappend offsets $clock $offset
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_pin $name
    }
  }
  if {[dict size $offsets] == 0} {
    puts [format "%-9s %-9s %6d" ${interface}_* - 0]
    continue
  }
  dict for {clock values} $offsets {
    set largest [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
    puts [format "%-9s %-9s %6d %8.1f %8.1f %8.1f" ${interface}_* $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $largest]
  }
}
if {[dict size $port_registers] == 0} {
  check port_registers 0 "no registers found behind the pt_*, px_* and ahb_* ports"
} else {
  check port_registers [expr {abs($worst_offset) <= $port_limit}] \
    [format "%d registers, worst %+.1f ps at %s, limit %.1f ps" [dict size $port_registers] $worst_offset $worst_pin $port_limit]
}

# information, no check: each macro clock pin against the registers of its data paths, those that launch into
# the inputs on that clock (a register file's r* pins on rclk, its w* pins on wclk) and those that capture from
# its outputs, found through the netlist up to the first register, macro or port (clock gates are no sinks and
# are left out); a negative offset is a macro clocked earlier than its registers
proc macro_side_registers {iterm toward_inputs} {
  set found {}
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach other [$net getITerms] {
      if {$toward_inputs ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        if {[dict exists $::registers [$inst getName]]} {
          dict set found [dict get $::registers [$inst getName]] 1
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {$toward_inputs ? [$next isInputSignal] : [$next isOutputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}
puts "\nmacro clock pins against the registers of their data paths, ps (information)"
puts [format "%-38s %8s | %6s %8s %8s %8s %8s | %6s %8s %8s %8s %8s" "macro clock pin" arrival launch min mean max \
  offset capture min mean max offset]
foreach {name sink} $sinks {
  if {[dict get $sink kind] ne "macro"} continue
  set inst [$block findInst [dict get $sink instance]]
  set clock_pin [lindex [split $name /] end]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend clock_pins [[$iterm getMTerm] getName]
    }
  }
  set sides {launch {} capture {}}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $pin_name in $clock_pins || [$iterm getSigType] in {POWER GROUND}} continue
    if {[llength $clock_pins] > 1 && [string index $pin_name 0] ne [string index $clock_pin 0]} continue
    set side [expr {[$iterm isInputSignal] ? "launch" : "capture"}]
    foreach register [macro_side_registers $iterm [expr {$side eq "launch"}]] {
      dict set sides $side $register 1
    }
  }
  set arrival [dict get $sink arrival]
  set fields {}
  foreach side {launch capture} {
    set arrivals [lmap register [dict keys [dict get $sides $side]] {dict get $sinks $register arrival}]
    if {[llength $arrivals] == 0} {
      lappend fields 0 - - - -
      continue
    }
    lassign [stats $arrivals] minimum mean maximum
    lappend fields [llength $arrivals] [format %.1f $minimum] [format %.1f $mean] [format %.1f $maximum] \
      [format %+.1f [expr {$arrival - $mean}]]
  }
  puts [format "%-38s %8.1f | %6s %8s %8s %8s %8s | %6s %8s %8s %8s %8s" $name $arrival {*}$fields]
}

if {$failures} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
