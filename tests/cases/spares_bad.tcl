# one spare gone from cluster 3, cluster 17 moved onto cluster 5, a functional net on an input of an unused
# spare in cluster 8, and a functional flop taken out of its chain
set block [ord::get_db_block]
foreach cluster {03 08} {
  [$block findNet spare_c${cluster}_lo] setDoNotTouch 0
}
set spare [$block findInst spare_c03_nand2_1]
$spare setDoNotTouch 0
odb::dbInst_destroy $spare

set from [[$block findInst spare_c17_tielo] getLocation]
set to [[$block findInst spare_c05_tielo] getLocation]
foreach inst [$block getInsts] {
  if {![string match spare_c17_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [lindex $to 0] - [lindex $from 0]}] [expr {$y + [lindex $to 1] - [lindex $from 1]}]
}

set spare [$block findInst spare_c08_nor2_0]
$spare setDoNotTouch 0
set input [$spare findITerm A]
$input disconnect
$input connect [[$block findBTerm pt_tvalid] getNet]

# the flop's scan output load takes its scan input net
set flop [$block findInst {u_backend.operand_first$_DFF_P_}]
set scan_net [[$flop findITerm SI] getNet]
set output [[$flop findITerm QN] getNet]
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $scan_net
  }
}
foreach bterm [$output getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    $bterm connect $scan_net
  }
}
[$flop findITerm SI] disconnect
puts "case: spare_c03_nand2_1 removed, cluster 17 moved onto cluster 5, spare_c08_nor2_0/A on pt_tvalid,\
  [$flop getName] out of its chain"
