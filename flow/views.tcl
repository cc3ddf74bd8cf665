set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set processes {slow SS typical TT fast FF}
if {$view ni {lef netlist func shift} && ![dict exists $processes $view]} {
  error "VIEW $view is none of lef, netlist, func, shift, [dict keys $processes]"
}
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
file mkdir $out/views $out/lib

# physical views and the netlist need the database alone
read_db $out/9_final.odb
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/views/algoma_rip.lef
  exit
}
if {$view eq "netlist"} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/views/algoma_rip.v
  exit
}

# one corner a session: with several loaded, the fast model took the slow corner's clock-to-output
set corner [expr {$view in {func shift} ? "slow" : $view}]
define_corners $corner
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_[dict get $processes $corner]_nldm_2*.lib*]] {
    # the 250407 SIMPLE view repeats the 211120 cells
    if {[string match *250407* $lib]} continue
    read_liberty $lib
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $out/views/algoma_rip.spef
set ::clock_tree_built 1

# each mode as sign-off reads it, resolved on the final netlist; the port delays keep the reference
# registers picked at SS, the ones nearest the mean clock arrival there
if {$view in {func shift}} {
  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $out/views/algoma_rip_$view.sdc

  # write_sdc leaves out the units, which are those of the sources
  set handle [open $out/views/algoma_rip_$view.sdc]
  set text [read $handle]
  close $handle
  set handle [open $out/views/algoma_rip_$view.sdc w]
  puts $handle "set_units -time ps -capacitance fF"
  puts -nonewline $handle $text
  close $handle
  exit
}

# the model is written from the functional SDC with bare ports: write_timing_model counts a driving cell's
# delay into every arc, and adds each load of its output tables to the one the SDC sets. Every input gets a
# 15 ps edge instead of the driver, about what that BUFx4 gives a data port at SS
set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
foreach command {set_driving_cell set_load} {
  if {[regsub -all -line "^$command .*\$" $text {} text] == 0 || [string match *$command* $text]} {
    error "constraints/func.sdc: $command is not on lines of its own, so it cannot be left out"
  }
}
set model_sdc $out/lib/algoma_rip_${view}_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $model_sdc
set_input_transition 15 [all_inputs]
write_timing_model -scene $corner -library_name algoma_rip_$view $out/views/algoma_rip_$view.lib
