source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/8_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $out/8_eco.spef
report_stage 8_2_swap_before

# SWAP=0 passes the database on unchanged
set swap_file [open $out/8_2_swaps.txt w]
if {[info exists ::env(SWAP)] && $::env(SWAP) eq "0"} {
  utl::info FLW 65 "swap: skipped, the routed database passes on unchanged"
  close $swap_file
  exit
}

# threshold swaps alone keep every pin and wire, so they are judged on the extracted routing itself. The
# incremental router must run, since the resizer reports each swap to it, and it drops the wires of each
# swapped cell's nets; so this session only chooses the swaps, and the next applies them to the database.
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 5 -sequence vt_swap

# a swap that leaves a hold miss behind it goes back, since hold repair here would need new wires
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend swapped $name
  }
}
set reverted 0
foreach name $swapped {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < 0} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $masters $name]] 0]
    incr reverted
  }
}
utl::info FLW 66 "swap: [llength $swapped] cells changed threshold flavour, $reverted of them back for hold"

# a signal pin whose slew at SS comes within SWAP_SLEW_PS of the cells' 320 ps limit gets its driver in SLVT,
# which keeps the footprint and the wires; run r12 routed an INVx1 into 100 um of wire at 327.2 ps, and the
# same inverter in SLVT gave 284.9 ps on that run's extraction. A swap drops its nets' parasitics in this
# session, so the extraction is read again before each swap is judged, and a swap that leaves a hold miss
# goes back.
set slew_bar [expr {[info exists ::env(SWAP_SLEW_PS)] ? $::env(SWAP_SLEW_PS) : 300.0}]
set slew_swaps {}
set slew_left {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_bar} continue
  set driver_pin [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
  if {$driver_pin eq ""} {
    lappend slew_left "[get_full_name $pin] [format %.1f $slew] (no driving cell)"
    continue
  }
  set driver [get_cells -of_objects $driver_pin]
  set name [get_full_name $driver]
  set master [get_property $driver ref_name]
  if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL target]} {
    lappend slew_left "[get_full_name $pin] [format %.1f $slew] ($master)"
    continue
  }
  if {![dict exists $masters $name]} {
    dict set masters $name $master
  }
  replace_cell $driver [lindex [get_lib_cells */$target] 0]
  lappend slew_swaps [list $name $master $target [get_full_name $pin] $slew]
}
if {[llength $slew_swaps]} {
  read_spef $out/8_eco.spef
}
set slew_reverted 0
foreach swap $slew_swaps {
  lassign $swap name master target pin_name slew
  set driver [get_cells $name]
  set pin [get_pins $pin_name]
  set hold 1e9
  foreach driver_pin [get_pins -of_objects $driver -filter "direction == output"] {
    set slack [get_property $driver_pin slack_min]
    if {$slack ne "" && $slack < $hold} {
      set hold $slack
    }
  }
  if {$hold < 0} {
    replace_cell $driver [lindex [get_lib_cells */$master] 0]
    lappend slew_left "$pin_name [format %.1f $slew] (hold [format %.1f $hold] ps in SLVT)"
    incr slew_reverted
    continue
  }
  set now [get_property $pin slew_max]
  if {$now > $slew_bar} {
    lappend slew_left "$pin_name [format %.1f $now] (in SLVT)"
  }
  if {$name ni $swapped} {
    lappend swapped $name
  }
  utl::info FLW 72 [format "swap: %s to %s for %.1f ps at %s, now %.1f ps" $name $target $slew $pin_name $now]
}
if {$slew_reverted} {
  read_spef $out/8_eco.spef
}
foreach miss $slew_left {
  utl::warn FLW 73 "swap: slew over $slew_bar ps left at $miss"
}
utl::info FLW 74 "swap: [expr {[llength $slew_swaps] - $slew_reverted}] drivers in SLVT for slew, [llength $slew_left] pins left over $slew_bar ps"
report_stage 8_2_swap

foreach name $swapped {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [dict get $masters $name]} {
    puts $swap_file "$name $master"
  }
}
close $swap_file
