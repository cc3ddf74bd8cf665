# chain 0 trades the scan inputs of its 2nd and 4th flops, and chain 7 loses the scan input of its 3rd flop
proc case_after_trace {} {
  global block chains
  set first [[$block findInst [lindex $chains 0 0 1 0]] findITerm SI]
  set second [[$block findInst [lindex $chains 0 0 3 0]] findITerm SI]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net

  [[$block findInst [lindex $chains 7 0 2 0]] findITerm SI] disconnect
}
