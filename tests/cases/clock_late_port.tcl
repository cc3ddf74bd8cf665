# two delay cells between the leaf and the clock pin of the register behind ahb_hrdata[0]
set block [ord::get_db_block]
set net [[$block findBTerm {ahb_hrdata[0]}] getNet]
set register ""
for {set step 0} {$step < 8 && $register eq ""} {incr step} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$register getLocation] x y
for {set index 0} {$index < 2} {incr index} {
  set cell [odb::dbInst_create $block $delay_cell case_clock_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block case_clock_delay_$index]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "case: 2 delay cells ahead of [$register getName]/CLK"
