set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set top algoma_rip
set macros {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
suppress_message STA 1111
suppress_message ODB 227
file mkdir $out/reports

# physical views, LVT first
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# corners: slow is SS (0.63 V, 100 C), fast is FF
set corner_processes {slow SS fast FF}
if {[info exists ::env(VIEW)] && $::env(VIEW) in {slow fast}} {
  set corner_processes [list $::env(VIEW) [dict get $corner_processes $::env(VIEW)]]
}
define_corners {*}[dict keys $corner_processes]
foreach {corner process} $corner_processes {
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
      # the 250407 SIMPLE view repeats the 211120 cells
      if {[string match *250407* $lib]} continue
      read_liberty -corner $corner $lib
    }
  }
  # the macros have a typical view only, derated in the SDC; a copy under its own name serves the second corner
  foreach macro $macros {
    set view $lib_dir/$macro.lib
    if {$corner eq "fast"} {
      file mkdir $out/lib
      set handle [open $view]
      set text [read $handle]
      close $handle
      regsub {library\s*\(\s*\w+\s*\)} $text "library (${macro}_fast)" text
      set view $out/lib/${macro}_fast.lib
      set handle [open $view w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty -corner $corner $view
  }
}

# cells kept out of repair; the scan flops may grow, since their x1 output is slow into a long wire
# CLOCK_EDITS=1 takes flow/clock_edits.tcl into the tree stage and routes the tree's upper nets on M6 and M7,
# whose resistance is about 0.6 of M4 and M5 in the kit's extraction rules; by default they route on M4 to M7
proc clock_edits {} {
  return [expr {[info exists ::env(CLOCK_EDITS)] && $::env(CLOCK_EDITS) eq "1"}]
}
set clock_layers [expr {[clock_edits] ? "M6-M7" : "M4-M7"}]

set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* *_ASAP7_75t_SRAM}
proc apply_dont_use {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# parasitics estimate
# M2 to M7 take the resistance and capacitance per micron fitted to the extraction of run r20's routed signal
# nets (48,740 nets over 1 um, layer by layer, vias apart). The platform's values were within 8% in capacitance
# except M7 (0.147 against 0.210 fF/um), and 4 to 34% high in resistance. M8 and M9 come from the extraction
# rules. Placement and the tree stage estimate signal wires at the length-weighted mean of the fitted layers.
# Clock wires keep M5's platform value, with which the global-routing estimate of run r20 came within 7 ps of
# the routed insertion delay.
proc set_parasitics_model {} {
  source $::platform/setRC.tcl
  foreach {layer resistance capacitance} {
    M2 3.07e-2 0.169
    M3 3.16e-2 0.163
    M4 1.79e-2 0.188
    M5 1.77e-2 0.175
    M6 1.14e-2 0.177
    M7 1.04e-2 0.210
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_wire_rc -signal -resistance 2.43e-2 -capacitance 0.174
  set_wire_rc -clock -resistance 1.93005e-2 -capacitance 0.171593
}

proc load_stage {odb} {
  read_db $odb
  apply_dont_use $::dont_use_patterns
  set_parasitics_model
  read_constraints
}

# the flow leaves scan_en free, so shift paths get hold repair too
proc read_constraints {} {
  set ::scan_free 1
  read_sdc $::env(FLOW_SDC)
}

# scan links that hold repair leaves short: the resizer will not buffer a flop output that also drives a
# long functional path, so each such scan input gets a delay cell of its own (RSZ-0064)
proc repair_scan_hold {prefix margin} {
  set delay_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
  set index 0
  foreach pin [get_pins -quiet -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $margin} continue
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name ${prefix}_scan_hold_$index \
      -net_name ${prefix}_scan_hold_net_$index
    incr index
  }
  utl::info FLW 64 "$prefix: $index scan inputs given a delay cell"
}

proc save_stage {name} {
  global_connect
  write_db $::out/$name.odb
}

proc report_stage {name} {
  set file $::out/reports/$name.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $file
  report_design_area >> $file
  utl::info FLW 1 [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
