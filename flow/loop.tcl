# compare-select registers, and every register and clock gate that captures a functional path out of them
proc loop_capture_clocks {} {
  set registers {}
  foreach register [all_registers -cells] {
    if {[string match *u_zbuf.u_cstage*.* [get_full_name $register]]} {
      lappend registers $register
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 82 "loop: no compare-select registers found"
  }
  set captures {}
  foreach path_end [find_timing_paths -path_delay max -from $registers -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint direction] ne "input" || [get_property $endpoint lib_pin_name] in {SI SE}} continue
    set cell [get_cells -of_objects $endpoint]
    if {![string match *u_zbuf.u_cstage*.* [get_full_name $cell]]} {
      dict set captures [get_full_name $cell] $cell
    }
  }
  set gates [lsearch -all -inline [dict keys $captures] *u_zbuf.u_bank*.u_gate_write.u_icg]
  if {[llength $gates] != 4} {
    utl::error FLW 82 "loop: [llength $gates] bank write gates among the loop's capture cells, 4 expected"
  }
  return [list [get_pins -of_objects $registers -filter "is_clock == 1"] \
    [get_pins -of_objects [dict values $captures] -filter "is_clock == 1"]]
}

# The loop's routed loss is met ahead of routing as extra setup uncertainty at its capture clocks, cleared again
# before the stage saves and reports. A pin's uncertainty replaces the clock's own, which no command reports, so
# the clock's value is read back from the change in required time with one pin set to zero.
proc loop_margin_set {register_margin capture_margin} {
  lassign [loop_capture_clocks] registers captures
  set probe [lindex $registers 0]
  set data {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $probe] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend data $pin
    }
  }
  set before [[lindex [find_timing_paths -path_delay max -to $data] 0] data_required_time]
  set_clock_uncertainty -setup 0 $probe
  set after [[lindex [find_timing_paths -path_delay max -to $data] 0] data_required_time]
  set clock_uncertainty [sta::time_sta_ui [expr {$after - $before}]]
  set_clock_uncertainty -setup [expr {$clock_uncertainty + $register_margin}] $registers
  set_clock_uncertainty -setup [expr {$clock_uncertainty + $capture_margin}] $captures

  # names, since repair may resize a register under its pins
  set ::loop_margin_pins {}
  foreach pin [concat $registers $captures] {
    lappend ::loop_margin_pins [get_full_name $pin]
  }
  utl::info FLW 83 [format "loop: repair margin %.0f ps at %d register clocks and %.0f ps at %d capture clocks, over %.1f ps" \
    $register_margin [llength $registers] $capture_margin [llength $captures] $clock_uncertainty]
}

proc loop_margin_clear {} {
  set pins {}
  foreach name $::loop_margin_pins {
    lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  unset_clock_uncertainty -setup $pins
  set ::loop_margin_pins {}
}
