source flow/setup.tcl
set ::clock_tree_built 1
load_stage $out/8_2_swap.odb

set stage 9_final
save_stage $stage
write_def $out/$stage.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/$stage.v
write_verilog -include_pwr_gnd $out/${stage}_power.v

# parasitics and constraints for hand-off
file mkdir $out/views
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views/algoma_rip.spef
read_spef $out/views/algoma_rip.spef
write_sdc -no_timestamp $out/views/algoma_rip.sdc
report_stage $stage
source flow/report_loop.tcl
source flow/report_units.tcl
