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
report_stage 8_2_swap

foreach name $swapped {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [dict get $masters $name]} {
    puts $swap_file "$name $master"
  }
}
close $swap_file
