set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: scan enable high
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset ports bypass their synchronisers
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {pt_tready}]
set_load 10 [get_ports {px_tvalid px_tdata[*] px_tlast}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 10 [get_ports {scan_out[*]}]

# on-chip variation, and 10% more on the macros, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# every port is timed by the tester at 3 ns, chain 7 and the ahb-lite port on the fabric clock
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7] fab_rst_n}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]
set core_inputs [get_ports {pt_tvalid pt_tdata[*] pt_tlast px_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode core_rst_n}]
set core_outputs [get_ports {pt_tready px_tvalid px_tdata[*] px_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$fab_edge -max 3000 $fab_inputs
set_input_delay {*}$fab_edge -min 0 $fab_inputs
set_output_delay {*}$fab_edge -max 3000 $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs

# clock domain crossings
set sync_inputs [get_pins *u_sync*.stage1*/D]
# the first stage of every two-flop synchroniser samples a register of the other clock, so that path is bounded to one core period
# the reset ports, which the tester drives in step with the shift clock, keep their 3 ns budget
set_max_delay 937.5 -ignore_clock_latency -from [all_registers] -to $sync_inputs
# no hold check on a synchroniser's first stage
set_false_path -hold -to $sync_inputs

# bridge request fields
set bridge_request [get_cells {u_control.u_bridge_fabric.req_tag* u_control.u_bridge_fabric.req_write* u_control.u_bridge_fabric.req_address* u_control.u_bridge_fabric.req_wdata*}]
set bridge_capture [get_cells {u_control.u_bridge_core.tag_held* u_control.u_bridge_core.access_write* u_control.u_bridge_core.access_address* u_control.u_bridge_core.access_wdata*}]
# the fields are held from before the request until the acknowledge, and are captured only after the request has passed two core stages, so one core period bounds them
set_max_delay 937.5 -ignore_clock_latency -from $bridge_request -to $bridge_capture
# no hold check on held request fields
set_false_path -hold -from $bridge_request -to $bridge_capture

# bridge acknowledge fields
set bridge_acknowledge [get_cells {u_control.u_bridge_core.ack_error* u_control.u_bridge_core.ack_rdata*}]
# the fields are held from before the acknowledge until the request falls, and are used only after the acknowledge has passed two fabric stages
set_max_delay 937.5 -ignore_clock_latency -from $bridge_acknowledge -to [get_clocks fab_clk]
# no hold check on held acknowledge fields
set_false_path -hold -from $bridge_acknowledge -to [get_clocks fab_clk]
