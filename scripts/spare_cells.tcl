# a spare cell (spare_cNN_*) is in use once its output drives something
# An unused spare has its clock and inputs on its cluster's tie net, so the checks leave it out of the chains
# and the clock sinks. A spare in use is held to the rules of any other cell.
proc spare_unused {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
