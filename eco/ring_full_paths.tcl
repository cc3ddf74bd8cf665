source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ODB)
read_spef -corner $::env(VIEW) $::env(SPEF)
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# the ECO's flop drives eco_ring_error_n, the read register takes eco_ring_read_d
set net [$block findNet eco_ring_error_n]
set read_net [$block findNet eco_ring_read_d]
if {$net eq "NULL" || $read_net eq "NULL"} {
  puts "FAIL eco paths: the ECO's nets are not in $::env(ODB)"
  exit 1
}
set ends {}
foreach iterm [concat [$net getITerms] [$read_net getITerms]] {
  if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
    set flop [$iterm getInst]
  }
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
    set read_register [$iterm getInst]
  }
}
set flop_name [$flop getName]
set read_name [$read_register getName]
set check [expr {$::env(VIEW) eq "slow" ? "max" : "min"}]
set handle [open $::env(REPORT) w]
foreach {label arguments} [list \
    "into the flop" [list -to [get_pins $flop_name/D]] \
    "out of the flop" [list -from [get_pins $flop_name/CLK]] \
    "into the read register" [list -to [get_pins $read_name/D]]] {
  set paths [find_timing_paths -path_delay $check {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL eco paths: no path $label"
    exit 1
  }
  set path [lindex $paths 0]
  puts $handle [format "%-24s %-5s %8.1f ps  %s -> %s" $label $::env(VIEW) [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
puts "PASS eco paths at $::env(VIEW)"
