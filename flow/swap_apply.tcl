source flow/setup.tcl
read_db $out/8_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the chosen swaps, applied to the database alone, so that no router sees them and every wire stays
set handle [open $out/8_2_swaps.txt]
set count 0
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  # names keep their escaped brackets, so the line is split as text and not read as a list
  regexp {^(\S+)\s+(\S+)$} $line -> name master
  set inst [$block findInst $name]
  set target [$db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    utl::error FLW 67 "swap: no instance $name or no master $master"
  }
  $inst swapMaster $target
  incr count
}
close $handle
utl::info FLW 68 "swap: $count threshold swaps applied"
save_stage 8_2_swap
