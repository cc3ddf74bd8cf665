foreach {name value} [list OUT [file dirname $::env(ODB)] PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
    FLOW_SDC constraints/func.sdc NUM_THREADS 4] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
foreach name {ODB SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold correlation: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL hold correlation: no database $::env(ODB)"
  exit 1
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {($spef eq "") == ($estimate eq "")} {
  puts "FAIL hold correlation: give either SPEF or ESTIMATE"
  exit 1
}
if {$spef ne "" && ![file exists $spef]} {
  puts "FAIL hold correlation: no SPEF $spef"
  exit 1
}
if {$estimate ni {"" placement global_routing}} {
  puts "FAIL hold correlation: ESTIMATE is '$estimate'"
  exit 1
}

# the fast corner alone, with the flow's constraints (scan_en free, so shift links are timed too)
set ::env(VIEW) fast
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(ODB)
if {$spef ne ""} {
  read_spef $spef
  set source "SPEF $spef"
} else {
  estimate_parasitics -$estimate
  set source "$estimate estimate"
}

set handle [open $::env(SLACKS) w]
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  set name [get_full_name $pin]
  set class func
  if {[get_property $pin is_port]} {
    set class port
  } elseif {[get_property $pin lib_pin_name] eq "SI"} {
    set class shift
  } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    set class macro
  }
  puts $handle "$name $class [format %.2f $slack]"
  incr count
}
close $handle
if {$count == 0} {
  puts "FAIL hold correlation: no constrained endpoint on $::env(ODB)"
  exit 1
}
puts [format "hold slacks: %d endpoints, worst %.1f ps at FF on the %s" $count \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $source]
