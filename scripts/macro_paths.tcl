foreach {name value} [list OUT [file dirname $::env(ODB)] PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
    FLOW_SDC constraints/func.sdc NUM_THREADS 2 SETUP_MARGIN 30 TAP_RADIUS 50] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
foreach name {ODB MACRO_PATHS VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL macro paths: $name is not set"
    exit 1
  }
}
if {$::env(VIEW) ni {slow fast}} {
  puts "FAIL macro paths: VIEW is '$::env(VIEW)', not slow or fast"
  exit 1
}
if {![file exists $::env(ODB)]} {
  puts "FAIL macro paths: no database $::env(ODB)"
  exit 1
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {($spef eq "") == ($estimate eq "")} {
  puts "FAIL macro paths: give either SPEF or ESTIMATE"
  exit 1
}
if {$spef ne "" && ![file exists $spef]} {
  puts "FAIL macro paths: no SPEF $spef"
  exit 1
}
if {$estimate ni {"" placement global_routing}} {
  puts "FAIL macro paths: ESTIMATE is '$estimate'"
  exit 1
}
set setup_margin $::env(SETUP_MARGIN)
set tap_radius $::env(TAP_RADIUS)

# one corner per session: several corners in one session give wrong generated-clock latencies
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(ODB)
set corner [expr {$::env(VIEW) eq "slow" ? "SS" : "FF"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# helpers

proc stats {values} {
  if {[llength $values] == 0} {
    return {"" "" "" ""}
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $sorted $middle] \
    : ([lindex $sorted $middle] + [lindex $sorted [expr {$middle - 1}]]) / 2.0}]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] $median [expr {$sum / $count}] [lindex $sorted end]]
}
proc number {value {format %.1f}} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format $format $value]
}
proc real_value {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}]
}
proc pin_of {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc property {iterm name} {
  set pin [pin_of $iterm]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin $name]
  return [expr {[real_value $value] ? $value : ""}]
}
proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# the pin groups of the three macro masters; each input is checked against the clock pin of its own port side
proc pin_group {name} {
  set base [lindex [split $name {[}] 0]
  switch -- $base {
    wd_in - wdata_in { return data }
    wmask_in { return mask }
    addr_in - raddr_in - waddr_in { return address }
    ce_in - we_in - wen_in - ren_in { return enable }
    clk - rclk - wclk { return clock }
    rd_out - rdata_out { return output }
  }
  return other
}
proc related_clock {name clocks} {
  if {[llength $clocks] == 1} {
    return [lindex $clocks 0]
  }
  # the register file: r* pins on rclk, w* pins on wclk
  set side [string index $name 0]
  foreach clock $clocks {
    if {[string index $clock 0] eq $side} {
      return $clock
    }
  }
  return [lindex $clocks 0]
}

# hold delay cells: an HB*x*_ASAP7_75t_* master, or an instance that hold repair named (hold<N> from
# repair_timing, <stage>_scan_hold_<N> from the flow's scan repair), whatever its master became
proc hold_cell {inst} {
  set name [$inst getName]
  return [expr {[string match HB*x*_ASAP7_75t_* [[$inst getMaster] getName]] || [string match hold* $name] \
    || [string match *_scan_hold_* $name]}]
}

# a register: a sequential cell or a macro; its clock pins are those named CLK (the kit's flops, latches and
# clock gates) or clk, rclk and wclk (the macros)
proc register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}
proc clock_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      lappend found $iterm
    }
  }
  return $found
}
proc signal_iterm {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"}]
}

# fan-in of one input pin up to the first register, macro or port: the registers' clock pins and the hold
# cells passed; every combinational cell of the cone is walked, so a hold cell on a side input counts too
proc fan_in {iterm} {
  set registers {}
  set holds {}
  set ports 0
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          incr ports
        }
      }
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[register $inst]} {
        foreach clock [clock_iterms $inst] {
          dict set registers [$inst getName]/[[$clock getMTerm] getName] $clock
        }
        continue
      }
      if {[hold_cell $inst]} {
        lappend holds [$inst getName]
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [signal_iterm $input]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [list $registers $holds $ports]
}

# fan-out of one output pin up to the first register, macro or port
proc fan_out {iterm} {
  set registers {}
  set ports 0
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr ports
      }
    }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[register $inst]} {
        foreach clock [clock_iterms $inst] {
          dict set registers [$inst getName]/[[$clock getMTerm] getName] $clock
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [signal_iterm $output]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $registers $ports]
}

# delay of the hold cells on one path: the path's pins run from its end back to its start, so a cell's output
# comes just before its input; each cell counts the mean of its rise and fall delay from the pins' arrivals on
# the path's side (min or max), which is the path's own delay where the cell has one fan-in
proc path_hold_delay {pins side} {
  set total 0.0
  set cells 0
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set out [lindex $pins $index]
    set in [lindex $pins [expr {$index + 1}]]
    if {[$out is_top_level_port] || [$in is_top_level_port] || [get_property $out direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$out instance]]
    if {$inst eq "NULL" || ![hold_cell $inst]} continue
    if {[get_full_name [$in instance]] ne [get_full_name [$out instance]]} continue
    set delays {}
    foreach edge {rise fall} {
      set a [get_property $in arrival_${side}_$edge]
      set b [get_property $out arrival_${side}_$edge]
      if {[real_value $a] && [real_value $b]} {
        lappend delays [expr {$b - $a}]
      }
    }
    if {[llength $delays]} {
      set total [expr {$total + [tcl::mathfunc::max {*}$delays] / 2.0 + [tcl::mathfunc::min {*}$delays] / 2.0}]
      incr cells
    }
  }
  return [list $cells $total]
}

# the start of a path: walking back from its end (the pins run from the end back to the clock source), the first
# register or macro reached, or the port it starts at
proc path_start {pins} {
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      return [get_full_name $pin]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [register $inst]} {
      return [$inst getName]
    }
  }
  return [get_full_name [lindex $pins end]]
}

# the paths found, as {pins end slack}, read at once: a path end is not to be used after other timing queries
proc paths {args} {
  set found {}
  foreach end [find_timing_paths {*}$args] {
    lappend found [list [[$end path] pins] [$end pin] [get_property $end slack]]
  }
  return $found
}

# the tree above a clock pin: each net up to the port with the input pin of the chain on it
proc tree_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  set pin $iterm
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    lappend chain [list $net $pin]
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach other [[$driver getInst] getITerms] {
      if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
      if {$input eq "" || [[$other getMTerm] getName] eq "CLK"} {
        set input $other
      }
    }
    if {$input eq ""} break
    set pin $input
    set net [$input getNet]
  }
  return $chain
}
proc net_driver {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# CASE: a Tcl file sourced here, after the helpers and before the parasitics, for a what-if edit of the netlist
# (an edited net has no extracted parasitics, so compare such a case on an ESTIMATE against the same estimate)
set case ""
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {![file exists $::env(CASE)]} {
    puts "FAIL macro paths: no case file $::env(CASE)"
    exit 1
  }
  set case $::env(CASE)
  source $case
}
if {$spef ne ""} {
  read_spef $spef
  set source "SPEF $spef"
} else {
  estimate_parasitics -$estimate
  set source "$estimate estimate"
}
if {$case ne ""} {
  append source ", case $case"
}
sta::worst_slack_cmd max

# the macros and their pins

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts "FAIL macro paths: no macro in $::env(ODB)"
  exit 1
}

set handle [open $::env(MACRO_PATHS) w]
proc out {line} {
  puts $::handle $line
}
out "# macro paths at $corner ($::env(VIEW)) on $::env(ODB) with the $source"
out "# slacks in ps from the SDC in $::env(FLOW_SDC) with the clocks propagated; arrivals are the late rise at the"
out "# clock pin (latency from the clock's source, as in scripts/clock_report.tcl)"
out "# hold cell rule: a cell in the fan-in of a macro input, walked back through every combinational cell up to the"
out "# first register, macro or port, whose master is HB*x*_ASAP7_75t_* or whose name is hold* or *_scan_hold_*"
out "# regs: the registers (clock pins) reached; a register file's r* pins go with rclk and its w* pins with wclk"
out "# hold_cell_delay: the delay of the hold cells on the worst path of the pin or group (mean of rise and fall)"

set results 0
set pin_lines {}
set clock_rows {}
set group_rows {}
set macro_rows {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[signal_iterm $iterm] && [pin_group [[$iterm getMTerm] getName]] eq "clock"} {
      lappend clocks [[$iterm getMTerm] getName]
    }
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![signal_iterm $iterm]} continue
    set pin_name [[$iterm getMTerm] getName]
    set group [pin_group $pin_name]
    if {$group in {clock other}} continue
    dict lappend groups [list $group [related_clock $pin_name $clocks]] $iterm
  }

  # per clock pin: registers that launch into it and capture from it
  set launch {}
  set capture {}
  foreach clock $clocks {
    dict set launch $clock {}
    dict set capture $clock {}
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key group clock
    set setups {}
    set holds {}
    set group_regs {}
    set group_holds {}
    set pins_with_holds 0
    set most 0
    set ports 0
    foreach iterm [dict get $groups $key] {
      set setup [property $iterm slack_max]
      set hold [property $iterm slack_min]
      if {$setup ne ""} {
        lappend setups $setup
      }
      if {$hold ne ""} {
        lappend holds $hold
      }
      if {$group eq "output"} {
        lassign [fan_out $iterm] registers found_ports
        set cells {}
      } else {
        lassign [fan_in $iterm] registers cells found_ports
      }
      incr ports $found_ports
      set group_regs [dict merge $group_regs $registers]
      foreach cell $cells {
        dict set group_holds $cell 1
      }
      if {[llength $cells]} {
        incr pins_with_holds
      }
      set most [expr {max($most, [llength $cells])}]
      dict set pin_lines $name/[[$iterm getMTerm] getName] [list $group $clock $setup $hold [llength $cells] \
        [dict size $registers]]
    }
    if {$group eq "output"} {
      dict set capture $clock [dict merge [dict get $capture $clock] $group_regs]
    } else {
      dict set launch $clock [dict merge [dict get $launch $clock] $group_regs]
    }
    if {[llength $setups] || [llength $holds]} {
      incr results
    }

    # the group's worst setup and hold paths, and the hold cells' delay on each
    set sta_pins [lmap iterm [dict get $groups $key] {pin_of $iterm}]
    set worst_setup_path {- - 0 0.0}
    set worst_hold_path {- - 0 0.0}
    foreach {side delay} {max setup min hold} {
      foreach path [paths -path_delay $side [expr {$group eq "output" ? "-through" : "-to"}] $sta_pins \
          -group_path_count 1 -endpoint_path_count 1] {
        lassign $path pins end
        lassign [path_hold_delay $pins $side] cells total
        set worst_${delay}_path [list [path_start $pins] [get_full_name $end] $cells $total]
        break
      }
    }

    # per pin: the hold cells' delay on each input's worst hold path, to estimate the slack without them
    set unrepaired {}
    if {$group ne "output"} {
      foreach path [paths -path_delay min -to $sta_pins -group_path_count [llength $sta_pins] -endpoint_path_count 1] {
        lassign $path pins end slack
        lassign [path_hold_delay $pins min] cells total
        set pin_name [get_full_name $end]
        lappend unrepaired [expr {$slack - $total}]
        if {[dict exists $pin_lines $pin_name]} {
          dict lappend pin_lines $pin_name [format %.1f $total]
        }
      }
    }
    lassign [stats $setups] setup_worst setup_median
    lassign [stats $holds] hold_worst hold_median
    lassign [stats $unrepaired] bare_worst bare_median
    set arrivals {}
    foreach {reg iterm} $group_regs {
      set arrival [property $iterm arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    lassign [stats $arrivals] reg_min reg_median reg_mean reg_max
    dict set group_rows [list $name $group $clock] [dict create master $master pins [llength $sta_pins] \
      setup_worst $setup_worst setup_median $setup_median hold_worst $hold_worst hold_median $hold_median \
      bare_worst $bare_worst bare_median $bare_median regs [dict size $group_regs] reg_min $reg_min \
      reg_mean $reg_mean reg_max $reg_max ports $ports hold_cells [dict size $group_holds] \
      pins_with_holds $pins_with_holds most $most setup_path $worst_setup_path hold_path $worst_hold_path]
  }

  # per clock pin: arrival against the launching and capturing registers, and the tree above it
  foreach clock $clocks {
    set iterm [$inst findITerm $clock]
    set arrival [property $iterm arrival_max_rise]
    set early [property $iterm arrival_min_rise]
    set row [dict create arrival $arrival early $early]
    foreach {side regs} [list launch [dict get $launch $clock] capture [dict get $capture $clock]] {
      set arrivals {}
      foreach {reg reg_iterm} $regs {
        set value [property $reg_iterm arrival_max_rise]
        if {$value ne ""} {
          lappend arrivals $value
        }
      }
      lassign [stats $arrivals] minimum median mean maximum
      dict set row $side [list [llength $arrivals] $minimum $mean $maximum]
    }
    dict set row chain [tree_chain $iterm]
    dict set clock_rows [list $name $clock] $row
  }
}
if {$results == 0} {
  close $handle
  puts "FAIL macro paths: no timed macro pin on $::env(ODB)"
  exit 1
}

# the report

out "\n## groups at $corner: setup and hold slack (worst, median), the estimate without the hold cells on each pin's"
out "## worst hold path (bare), the registers launching (inputs) or capturing (output), hold cells in the fan-in"
out [format "%-32s %-18s %-7s %-5s %4s | %7s %7s | %7s %7s | %7s %7s | %5s %7s %7s %7s %7s | %5s %4s %4s %5s" \
  instance master group clock pins setup_w setup_m hold_w hold_m bare_w bare_m regs reg_min reg_mean reg_max \
  offset cells pins most ports]
dict for {key row} $group_rows {
  lassign $key name group clock
  set arrival [dict get $clock_rows [list $name $clock] arrival]
  set offset [expr {[real_value $arrival] && [real_value [dict get $row reg_mean]] ? \
    $arrival - [dict get $row reg_mean] : ""}]
  out [format "%-32s %-18s %-7s %-5s %4d | %7s %7s | %7s %7s | %7s %7s | %5d %7s %7s %7s %7s | %5d %4d %4d %5d" \
    $name [dict get $row master] $group $clock [dict get $row pins] \
    [number [dict get $row setup_worst]] [number [dict get $row setup_median]] \
    [number [dict get $row hold_worst]] [number [dict get $row hold_median]] \
    [number [dict get $row bare_worst]] [number [dict get $row bare_median]] \
    [dict get $row regs] [number [dict get $row reg_min]] [number [dict get $row reg_mean]] \
    [number [dict get $row reg_max]] [number $offset %+.1f] \
    [dict get $row hold_cells] [dict get $row pins_with_holds] [dict get $row most] [dict get $row ports]]
}

out "\n## worst paths of each group at $corner: start, and the hold cells on the path with their delay"
dict for {key row} $group_rows {
  lassign $key name group clock
  foreach {label side} {setup setup_path hold hold_path} {
    lassign [dict get $row $side] start end cells total
    out [format "path %-32s %-7s %-5s %-5s %2d hold cells %6.1f ps  %s -> %s" $name $group $clock $label $cells \
      $total $start $end]
  }
}

out "\n## clock pins at $corner: arrival (late, early) against the launching and capturing registers (n min mean max)"
out [format "%-32s %-5s %7s %7s | %5s %7s %7s %7s %7s | %5s %7s %7s %7s %7s" instance clock late early \
  launch min mean max offset capture min mean max offset]
dict for {key row} $clock_rows {
  lassign $key name clock
  set arrival [dict get $row arrival]
  set fields {}
  foreach side {launch capture} {
    lassign [dict get $row $side] count minimum mean maximum
    set offset [expr {[real_value $arrival] && [real_value $mean] ? $arrival - $mean : ""}]
    lappend fields $count [number $minimum] [number $mean] [number $maximum] [number $offset %+.1f]
  }
  out [format "%-32s %-5s %7s %7s | %5s %7s %7s %7s %7s | %5s %7s %7s %7s %7s" $name $clock [number $arrival] \
    [number [dict get $row early]] {*}$fields]
}

# the lead a tap gives: the arrival at the macro buffer's input (on its feed, level 0) less the arrival at the
# chain's input pin on the net a level higher; a buffer of the same master hung there would bring the macro's
# clock that much earlier, less what the longer wire to the macro adds
out "\n## the tree above each macro clock pin at $corner: level 0 is the feed of the macro's own buffer; lead is"
out "## the arrival (late) at the buffer's input on the feed less the arrival at the chain's input on that level;"
out "## allowed (at SS only) is the worst setup slack of the inputs on this clock less $setup_margin ps"
foreach {key row} $clock_rows {
  lassign $key name clock
  set chain [dict get $row chain]
  set setups {}
  dict for {group_key group_row} $group_rows {
    lassign $group_key group_name group group_clock
    if {$group_name eq $name && $group_clock eq $clock && $group ne "output" && [real_value [dict get $group_row setup_worst]]} {
      lappend setups [dict get $group_row setup_worst]
    }
  }
  set allowed [expr {[llength $setups] && $corner eq "SS" ? [tcl::mathfunc::min {*}$setups] - $setup_margin : ""}]
  set macro_pin [lindex $chain 0 1]
  lassign [centre $macro_pin] pin_x pin_y
  if {[llength $chain] < 2} {
    out "tree $name/$clock: no driver above the clock pin"
    continue
  }
  set feed_pin [lindex $chain 1 1]
  set feed_arrival [property $feed_pin arrival_max_rise]
  out [format "tree %s/%s: arrival %s ps, feed input %s at %s ps, allowed lead %s ps" $name $clock \
    [number [dict get $row arrival]] [[$feed_pin getInst] getName] [number $feed_arrival] [number $allowed]]
  set level 0
  foreach link [lrange $chain 1 end] {
    lassign $link net pin
    set driver [net_driver $net]
    set arrival [property $pin arrival_max_rise]
    set lead [expr {[real_value $arrival] && [real_value $feed_arrival] ? $feed_arrival - $arrival : ""}]
    set distance -
    set driver_name [expr {[llength [$net getBTerms]] ? "port" : "-"}]
    if {$driver ne ""} {
      lassign [centre $driver] x y
      set distance [format %.0f [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
      set driver_name "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
    out [format "  level %2d %-36s lead %7s fanout %3d driver %s, %s um from the pin" $level [$net getName] \
      [number $lead] [expr {[llength [$net getITerms]] - 1}] $driver_name $distance]
    incr level
  }
}

# nearby clock nets: a tap off the macro's own chain, driven within TAP_RADIUS of the clock pin and earlier than
# its feed; the lead here is taken between the drivers' outputs (the feed's driver and the candidate's), before
# the wire from the candidate to a buffer beside the macro
out "\n## clock nets driven within $tap_radius um of each macro clock pin at $corner and earlier than its feed, the 12"
out "## nearest in lead; lead: late arrival at the feed's driver output less that at the candidate's driver output"
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  lappend clock_drivers [list $net $driver [centre $driver]]
}
foreach {key row} $clock_rows {
  lassign $key name clock
  set chain [dict get $row chain]
  if {[llength $chain] < 2} continue
  lassign [centre [lindex $chain 0 1]] pin_x pin_y
  set feed_driver [net_driver [lindex $chain 1 0]]
  if {$feed_driver eq ""} continue
  set feed_arrival [property $feed_driver arrival_max_rise]
  set own [lmap link $chain {[lindex $link 0] getName}]
  set near {}
  foreach entry $clock_drivers {
    lassign $entry net driver xy
    lassign $xy x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $tap_radius} continue
    set arrival [property $driver arrival_max_rise]
    if {![real_value $arrival] || ![real_value $feed_arrival] || $arrival >= $feed_arrival} continue
    lappend near [list [expr {$feed_arrival - $arrival}] $net $driver $distance]
  }
  out "near $name/$clock: [llength $near] clock nets"
  foreach entry [lrange [lsort -real -index 0 $near] 0 11] {
    lassign $entry lead net driver distance
    out [format "  %-44s lead %7.1f  %4.0f um  fanout %3d  %s%s" [$net getName] $lead $distance \
      [expr {[llength [$net getITerms]] - 1}] [[[$driver getInst] getMaster] getName] \
      [expr {[$net getName] in $own ? "  (own chain)" : ""}]]
  }
}

out "\n## pins at $corner: group clock setup hold hold_cells_in_fan_in registers hold_cell_delay_on_worst_hold_path"
dict for {pin_name fields} $pin_lines {
  lassign $fields group clock setup hold cells regs delay
  out [format "pin %-44s %-7s %-5s %7s %7s %3d %4d %6s" $pin_name $group $clock [number $setup] [number $hold] \
    $cells $regs [expr {$delay eq "" ? "-" : $delay}]]
}
close $handle

# a summary per macro on the log
puts [format "macro paths at %s on %s (%s): %d macros, report %s" $corner [file tail $::env(ODB)] $source \
  [llength $macros] $::env(MACRO_PATHS)]
foreach inst $macros {
  set name [$inst getName]
  set setup_in {}
  set setup_out {}
  set hold_in {}
  set hold_out {}
  set cells 0
  dict for {key row} $group_rows {
    lassign $key group_name group
    if {$group_name ne $name} continue
    if {$group eq "output"} {
      lappend setup_out [dict get $row setup_worst]
      lappend hold_out [dict get $row hold_worst]
    } else {
      lappend setup_in [dict get $row setup_worst]
      lappend hold_in [dict get $row hold_worst]
      incr cells [dict get $row hold_cells]
    }
  }
  set worst {{values} {
    set values [lsearch -all -inline -not $values {}]
    return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
  }}
  puts [format "  %-32s setup in %7s out %7s  hold in %7s out %7s  hold cells in fan-in %d" $name \
    [apply $worst $setup_in] [apply $worst $setup_out] [apply $worst $hold_in] [apply $worst $hold_out] $cells]
}
