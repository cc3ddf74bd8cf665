yosys -import
package require json

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set period_ps 937.5

# design files
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set sources {}
foreach path [dict get $design files] {
  # the macro models stand for black boxes here
  if {[string match */models/* $path]} continue
  lappend sources $path
}
set macros {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}

# libraries; abc gets them in name order, since an unsorted set once merged without its inverters and abc stopped with status B
set map_libs [lsort \
  [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# flops map to DFFHQN so that the scan swap finds a twin, and DFFHQx4 has none
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# abc needs only the combinational patterns
set abc_dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}

# elaboration
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach macro $macros {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# register arrays are mapped to flops word by word here, since the memory passes in synth widen a
# small array into one word and its flops would then carry the name of word 0 for every bit
yosys proc
memory -nowiden -nordff

# generic synthesis, module by module, with state machines left in their RTL encoding to keep their flop names
synth -top $top -nofsm -run :fine
opt -purge
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# flops keep the name of the register they hold
yosys rename -wire t:\$_*DFF*

# cell mapping, no adder cells
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set constraints [file normalize $out/abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$abc_dont_use \
  -constr $constraints -D $period_ps
splitnets
opt_clean -purge

# one flat netlist, with the instance path in every cell name
yosys rename -enumerate -pattern _%_ t:*
scratchpad -set flatten.separator .
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports and netlist
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$lib_args -liberty $lib_dir/fakeregfile_128x64.lib \
  -liberty $lib_dir/fakeram_256x64.lib -liberty $lib_dir/fakeram7_64x256.lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
