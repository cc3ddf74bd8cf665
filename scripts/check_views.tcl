foreach {name value} [list OUT [file dirname $::env(ODB)] PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
    NUM_THREADS 2 CORNER slow] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
set corner $::env(CORNER)

# an output table lumps the load on the port's driver, which came within 1 ps of the routed net at 10 fF
set tolerance 2.0
if {[info exists ::env(VIEWS_TOLERANCE_PS)] && $::env(VIEWS_TOLERANCE_PS) ne ""} {
  set tolerance $::env(VIEWS_TOLERANCE_PS)
}
set input pt_tvalid
set output px_tvalid
set clock core_clk

foreach name {SPEF LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL views: $name not given or missing"
    exit 1
  }
}
if {$corner ni {slow typical fast}} {
  puts "FAIL views: CORNER $corner is none of slow, typical, fast"
  exit 1
}

# the corner alone, with the routed parasitics. flow/setup.tcl has no typical corner, so TT is read here
# as flow/views.tcl reads it, the macros' own view included
if {$corner eq "typical"} {
  set out $::env(OUT)
  set platform $::env(PLATFORM_DIR)
  set_thread_count $::env(NUM_THREADS)
  suppress_message STA 1212
  define_corners $corner
  foreach vt {LVT SLVT RVT} {
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]
    if {[llength $libraries] == 0} {
      puts "FAIL views: no $vt TT Liberty under $platform/lib/NLDM"
      exit 1
    }
    foreach lib [lsort $libraries] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
} else {
  set ::env(VIEW) $corner
  source flow/setup.tcl
}
read_db $::env(ODB)
read_spef -corner $corner $::env(SPEF)

# the functional constraints less the port drivers and the derating, which a model leaves to the top; the
# loads stay, so each output table is read at the SDC's load. The 15 ps input edge must stay the one that
# flow/views.tcl gives the ports
set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] == 0 || [string match *set_driving_cell* $text]} {
  puts "FAIL views: constraints/func.sdc has no set_driving_cell line of its own to leave out"
  exit 1
}
file mkdir $out/lib
set sdc $out/lib/check_[file rootname [file tail $::env(LIB)]].sdc
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
set ::clock_tree_built 1
read_sdc $sdc
set_input_transition 15 [all_inputs]
unset_timing_derate

# liberty groups by brace matching
proc group_body {text start} {
  set open [string first "\{" $text $start]
  if {$open < 0} {
    error "no group after offset $start"
  }
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {
        incr depth
      }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list [string range $text [expr {$open + 1}] [expr {$index - 1}]] $index]
        }
      }
    }
  }
  error "unbalanced braces after offset $start"
}

# {timing_type {related clock table {index values}}} for one pin
proc liberty_arcs {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set body [lindex [group_body $text $start] 0]
  set arcs {}
  set position 0
  while {[set found [string first "timing()" $body $position]] >= 0} {
    lassign [group_body $body $found] timing position
    set type ""
    set related ""
    regexp {timing_type\s*:\s*(\w+)} $timing -> type
    regexp {related_pin\s*:\s*"([^"]*)"} $timing -> related
    foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
      set at [string first "$table\(" $timing]
      if {$at < 0} continue
      set group [lindex [group_body $timing $at] 0]
      set index ""
      set values ""
      regexp {index_1\s*\(\s*"([^"]*)"} $group -> index
      regexp {values\s*\(\s*"([^"]*)"} $group -> values
      dict set arcs $type [list $related $table] [list [split [string map {" " ""} $index] ,] \
        [split [string map {" " ""} $values] ,]]
    }
  }
  return $arcs
}

# a scalar, or a table by load, interpolated and extrapolated linearly
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set upper 1
  while {$upper < [llength $index] - 1 && [lindex $index $upper] < $load} {
    incr upper
  }
  set x0 [lindex $index [expr {$upper - 1}]]
  set x1 [lindex $index $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set handle [open $::env(LIB)]
set liberty [read $handle]
close $handle
set failures 0
set count 0
proc compare {name arcs type related table sta_value {load 0}} {
  incr ::count
  if {$sta_value eq ""} {
    incr ::failures
    puts "FAIL $name: no path in STA"
    return
  }
  if {![dict exists $arcs $type [list $related $table]]} {
    incr ::failures
    puts "FAIL $name: no $type $table in [file tail $::env(LIB)]"
    return
  }
  set lib_value [table_value [dict get $arcs $type [list $related $table]] $load]
  set apart [expr {abs($lib_value - $sta_value)}]
  set detail [format "Liberty %.2f ps, STA %.2f ps" $lib_value $sta_value]
  if {$apart > $::tolerance} {
    incr ::failures
    puts [format "FAIL %s: %s, %.2f ps apart against %.2f allowed" $name $detail $apart $::tolerance]
  } else {
    puts "ok   $name: $detail"
  }
}
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}
set edge_time [lindex [[sta::find_clock $clock] waveform] 0]

# input setup: data path from the port, plus the register's setup, less the capture clock's insertion
set arcs [liberty_arcs $liberty $input]
foreach {edge table} {rise rise_constraint fall fall_constraint} {
  set figure ""
  set path_end [lindex [find_timing_paths -${edge}_from [get_ports $input] -path_delay max] 0]
  if {$path_end ne "" && [get_name [$path_end target_clk]] eq $clock} {
    set start [[$path_end path] start_path]
    set figure [ps [expr {[$path_end data_arrival_time] - [$start arrival] + [$path_end margin] \
      - [$path_end target_clk_delay]}]]
  }
  compare "setup $input $edge" $arcs setup_rising $clock $table $figure
}

# clock to output at the SDC's load on the port
set port [get_ports $output]
set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
set arcs [liberty_arcs $liberty $output]
foreach {edge table} {rise cell_rise fall cell_fall} {
  set figure ""
  set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
  if {$path_end ne "" && [get_name [get_property $path_end startpoint_clock]] eq $clock} {
    set figure [ps [expr {[$path_end data_arrival_time] - $edge_time}]]
  }
  compare [format "output %s %s at %.1f fF" $output $edge $load] $arcs rising_edge $clock $table $figure $load
}

# clock insertion to every register and macro clock pin
set latest ""
set earliest ""
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$latest eq "" || $late > $latest} {
    set latest $late
  }
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
  }
}
set arcs [liberty_arcs $liberty $clock]
compare "insertion $clock latest" $arcs max_clock_tree_path "" cell_rise \
  [expr {$latest eq "" ? "" : $latest - [ps $edge_time]}]
compare "insertion $clock earliest" $arcs min_clock_tree_path "" cell_rise \
  [expr {$earliest eq "" ? "" : $earliest - [ps $edge_time]}]

if {$failures} {
  puts "FAIL views: $failures of $count figures of [file tail $::env(LIB)] differ from STA at $corner"
  exit 1
}
puts "VIEWS PASS: $count figures of [file tail $::env(LIB)] within $tolerance ps of STA at $corner"
