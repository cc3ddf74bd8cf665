source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock $clock_layers
set eco_nets {}
source $::env(ECO_NETS)
set report [open $::env(ECO_REPORT) w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 1 "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# a net of the wanted function, the one whose driver lies nearest to a place
proc functional_net {target place} {
  set best ""
  set best_distance 1e18
  foreach name [dict get $::eco_nets $target equal] {
    # the database keeps a bus bit's brackets escaped
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
      utl::error ECO 2 "net $name of $target not in the database"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gap [distance [centre [$iterm getInst]] $place]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $net
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 3 "no net computes $target"
  }
  return $best
}

# the nearest unused spare of a kind: its output drives nothing yet
set used {}
set ties {}
proc take_spare {kind place} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_c\\d+_${kind}_\\d+$" [$inst getName]] || [dict exists $::used [$inst getName]]} continue
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} continue
    set gap [distance [centre $inst] $place]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $inst
    }
  }
  if {$best eq ""} {
    utl::error ECO 4 "no unused spare $kind left"
  }
  dict set ::used [$best getName] 1

  # spare gates and their tie nets are dont_touch, which blocks any change of their pins
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set ::ties [$net getName] $net
    }
  }
  return $best
}

# nets whose pins change lose their wires and are routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc gate {kind place inputs output_name} {
  set inst [take_spare $kind $place]
  dict for {pin net} $inputs {
    wire_pin $inst $pin $net
  }
  set net [odb::dbNet_create $::block $output_name]
  wire_pin $inst Y $net
  lassign [centre $inst] x y
  puts $::report [format "%-22s %-24s %8.2f %8.2f  %s" $output_name [$inst getName] [expr {$x / double($::dbu)}] \
    [expr {$y / double($::dbu)}] [[$inst getMaster] getName]]
  return $net
}

global_route -start_incremental

# places: the read register of the ERRORS word, and the ring's hold decision
set read_register [find_register {u_control.u_registers.access_rdata\\\[1\\\]$*}]
set late_register [find_register {u_control.u_registers.late_error$*}]
set read_place [centre $read_register]
set hold_net [functional_net p2_advance $read_place]
set hold_place ""
foreach iterm [$hold_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set hold_place [centre [$iterm getInst]]
  }
}
puts $report "spare                  instance                  x_um     y_um  master"

# ERRORS decode and the clear, beside the read register
set address_high [functional_net address_high $read_place]
set address_21 [functional_net address_21 $read_place]
set address_0 [functional_net address_0 $read_place]
set valid_write [functional_net valid_write $read_place]
set wdata_1 [functional_net wdata_1 $read_place]
set valid [functional_net valid $read_place]
set not_errors_high [gate nand2 $read_place [dict create A $address_high B $address_21] eco_ring_decode]
set is_errors [gate nor2 $read_place [dict create A $not_errors_high B $address_0] eco_ring_is_errors]
set write_bit [gate and2 $read_place [dict create A $valid_write B $wdata_1] eco_ring_write_bit]
set clear [gate and2 $read_place [dict create A $write_bit B $is_errors] eco_ring_clear]

# the sticky bit beside the hold decision; QN is the inverted state, so
# next = ~(rst | (p2_advance & (QN | clear))) sets on a held point, holds and clears
set flop [take_spare sdfh $hold_place]
set state_n [odb::dbNet_create $block eco_ring_error_n]
wire_pin $flop QN $state_n
set keep [gate or2 $hold_place [dict create A $state_n B $clear] eco_ring_keep_n]
set reset [functional_net reset $hold_place]
set next [gate aoi21 $hold_place [dict create A1 $hold_net A2 $keep B $reset] eco_ring_next]
wire_pin $flop D $next

# clock from the leaf of the nearest scan link's head, which is on the same ungated tree as late_error, and
# the flop in that link
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "$master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return deep
}
set gate_of_late [clock_gate_of $late_register]
set flop_place [centre $flop]
set head ""
set best_distance 1e18
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name] || [string match *u_sync*stage1* $name]} continue
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} continue
  set tail ""
  foreach iterm [$qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] \
        && ![string match spare_* [[$iterm getInst] getName]]} {
      set tail $iterm
    }
  }
  if {$tail eq ""} continue
  set gap [distance [centre $inst] $flop_place]
  if {$gap >= $best_distance} continue
  if {[clock_gate_of $inst] ne $gate_of_late || [clock_gate_of [$tail getInst]] ne $gate_of_late} continue
  set best_distance $gap
  set head $inst
  set head_tail $tail
}
if {$head eq ""} {
  utl::error ECO 5 "no scan link between two flops on the clock of late_error"
}
set link [[$head findITerm QN] getNet]
wire_pin $flop CLK [[$head findITerm CLK] getNet]
wire_pin $flop SE [[$head findITerm SE] getNet]
wire_pin $flop SI $link
touch $link
$head_tail disconnect
$head_tail connect $state_n
puts $report "scan link [$head getName] -> [$flop getName] -> [[$head_tail getInst] getName], clock net [[[$head findITerm CLK] getNet] getName] ($gate_of_late)"

# ERRORS bit 1 into the read register: D | (valid & is_errors & ~QN)
set read_n [gate nand2 $read_place [dict create A $is_errors B $valid] eco_ring_read_n]
set read_bit [gate nor2 $read_place [dict create A $read_n B $state_n] eco_ring_read]
set read_d [$read_register findITerm D]
set old_d [$read_d getNet]
set new_d [gate or2 $read_place [dict create A $old_d B $read_bit] eco_ring_read_d]
touch $old_d
$read_d disconnect
$read_d connect $new_d
lassign [centre $flop] x y
puts $report [format "%-22s %-24s %8.2f %8.2f  %s" eco_ring_error_n [$flop getName] [expr {$x / double($dbu)}] \
  [expr {$y / double($dbu)}] [[$flop getMaster] getName]]

# tie nets that lost pins, and every net with a changed pin, are routed again
dict for {name net} $ties {
  $net setDoNotTouch 1
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
global_route -end_incremental

set passes {
  {14 0 8 8 0 8 0.8 3 1}
  {7 -2 8 8 32 8 0.8 0 1} {7 -4 8 8 32 8 0.8 0 1} {7 -1 8 8 32 8 0.8 0 1} {7 -3 8 8 32 8 0.8 0 1}
  {7 -5 8 16 32 8 0.8 0 1} {7 0 8 16 32 8 0.8 0 1} {7 -6 8 32 64 8 0.8 0 1} {7 -2 8 32 64 8 0.8 0 1}
  {5 -2 8 64 128 8 0.9 0 0} {5 -1 8 64 128 8 0.9 0 0} {9 -4 8 64 128 8 0.9 0 0} {9 -1 8 128 256 8 0.9 0 0}
}
detailed_route -single_step_dr -output_drc $::env(ECO_DRC) -verbose 1
set pass 0
foreach arguments $passes {
  drt::step_dr {*}$arguments
  set violations [detailed_route_num_drvs]
  utl::info ECO 6 "routing pass $pass leaves $violations violations"
  incr pass
  if {$violations == 0} break
}
drt::step_end
if {$violations} {
  utl::error ECO 7 "$violations routing violations remain after $pass passes"
}
close $report
global_connect
write_db $::env(ECO_ODB)
