# every back-end cell swapped to its SLVT twin, far over the SLVT share
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match u_backend.* [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "case: $swapped back-end cells swapped to SLVT"
