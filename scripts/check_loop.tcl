foreach {name value} [list OUT [file dirname $::env(ODB)] PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
    FLOW_SDC constraints/func.sdc NUM_THREADS 2] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
set margin 0.0
if {[info exists ::env(LOOP_MARGIN_PS)] && $::env(LOOP_MARGIN_PS) ne ""} {
  set margin $::env(LOOP_MARGIN_PS)
}

# the slow corner alone, with the routed parasitics
set ::env(VIEW) slow
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(ODB)
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  puts "FAIL loop: no SPEF given"
  exit 1
}
read_spef -corner slow $::env(SPEF)

# the report of every path, then the verdict
set stage [file rootname [file tail $::env(ODB)]]_routed
source flow/report_loop.tcl
if {[llength $loop_registers] == 0} {
  puts "FAIL loop: no compare-select registers found"
  exit 1
}

# an exception on a loop register would drop its paths from the report, so each must end a constrained path
set unconstrained 0
foreach register $loop_registers {
  set pins [get_pins -of_objects $register -filter "direction == input"]
  set paths [find_timing_paths -path_delay max -corner slow -to $pins]
  if {[llength $paths] == 0} {
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  puts "FAIL loop: $unconstrained compare-select registers end no constrained path"
  exit 1
}
if {$loop_worst < $margin} {
  puts [format "FAIL loop: worst slack %.1f ps below %.1f ps, see %s" $loop_worst $margin $loop_file]
  exit 1
}
puts [format "LOOP PASS: %d registers, worst slack %.1f ps, see %s" [llength $loop_registers] $loop_worst $loop_file]
