foreach {name value} [list OUT [file dirname $::env(ODB)] PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
    FLOW_SDC constraints/func.sdc NUM_THREADS 4] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL correlation: no database $::env(ODB)"
  exit 1
}
if {![info exists ::env(SLACKS)] || $::env(SLACKS) eq ""} {
  puts "FAIL correlation: SLACKS names no file"
  exit 1
}
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed && ![file exists $::env(SPEF)]} {
  puts "FAIL correlation: no SPEF $::env(SPEF)"
  exit 1
}

# the slow corner alone, read as the flow reads a stage
set ::env(VIEW) slow
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(ODB)

# extracted parasitics, or the estimate from the stored global routes with the flow's own layer values
if {$routed} {
  read_spef $::env(SPEF)
  set source "SPEF $::env(SPEF)"
} else {
  estimate_parasitics -global_routing
  set source "global-routing estimate"
  # the table has a column for each layer only with -verbose, which also prints every segment to the log
  if {[info exists ::env(LENGTHS)] && $::env(LENGTHS) ne ""} {
    report_wire_length -net [get_nets *] -global_route -verbose -file $::env(LENGTHS)
  }
}

# a driver left without parasitics is timed with no wire at all, so a short SPEF must not pass. Drivers
# without a load (unused inputs, the tree's dummy loads) have no wire to extract and are let through. The
# list goes through a file because a long one is slow to gather in a variable
if {$routed} {
  set listing $::env(SLACKS).unannotated
  report_parasitic_annotation -report_unannotated > $listing
  set handle [open $listing]
  set unannotated ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} continue
    if {$unannotated eq ""} continue
    if {[string match Found* $line]} break
    set name [string trim $line]
    set net ""
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      puts "FAIL correlation: $unannotated drivers have no parasitics in $::env(SPEF), $name among them with a load"
      exit 1
    }
  }
  close $handle
  if {$unannotated eq ""} {
    puts "FAIL correlation: no annotation count after reading $::env(SPEF)"
    exit 1
  }
  puts "annotation: $unannotated drivers without parasitics, none with a load"
}

# endpoint setup slacks, unconstrained endpoints left out
set handle [open $::env(SLACKS) w]
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  puts $handle "[get_full_name $pin] [format %.2f $slack]"
  incr count
}
close $handle
if {$count == 0} {
  puts "FAIL correlation: no constrained endpoint on $::env(ODB)"
  exit 1
}
puts [format "slacks: %d endpoints, worst %.1f ps on the %s" $count \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $source]
