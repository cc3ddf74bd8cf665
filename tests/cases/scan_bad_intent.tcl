# the first flops of chains 0 and 7 trade scan inputs, so each chain runs on into the other clock domain
proc case_before_trace {} {
  global block
  set pins {}
  foreach index {0 7} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    lappend pins [[lindex [scan_loads $net] 0 1] findITerm SI]
  }
  lassign $pins core fab
  set core_net [$core getNet]
  set fab_net [$fab getNet]
  $core disconnect
  $fab disconnect
  $core connect $fab_net
  $fab connect $core_net
}
