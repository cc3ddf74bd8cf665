set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 937.5 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: reset synchronisers in use
set_case_analysis 0 [get_ports scan_mode]

# scan enable is held low in functional mode, the flow leaves it free so that shift paths get hold repair
if {![info exists ::scan_free] || !$::scan_free} {
  # functional mode: scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {pt_tready}]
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

# point stream
set point_inputs [get_ports {pt_tvalid pt_tdata[*] pt_tlast}]
set_input_delay {*}$core_edge -max 375 $point_inputs
set_input_delay {*}$core_edge -min 0 $point_inputs
set_output_delay {*}$core_edge -max 375 [get_ports pt_tready]
set_output_delay {*}$core_edge -min 0 [get_ports pt_tready]

# pixel stream
set pixel_outputs [get_ports {px_tvalid px_tdata[*] px_tlast}]
set_input_delay {*}$core_edge -max 470 [get_ports px_tready]
set_input_delay {*}$core_edge -min 0 [get_ports px_tready]
set_output_delay {*}$core_edge -max 470 $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs

# ahb-lite subordinate
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_edge -max 1250 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 1250 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# scan ports carry no data in this mode, chain 7 is on the fabric clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 300 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 300 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fab_edge -max 300 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_edge -max 300 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_edge -max 300 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode}]
if {[info exists ::scan_free] && $::scan_free} {
  # the flow repairs shift hold here, while shift setup is timed at 10 ns in the shift mode
  set_false_path -setup -from [get_ports scan_en]
}

# reset inputs
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$fab_edge 0 [get_ports fab_rst_n]
# each reset port is asynchronous and feeds only its own synchroniser, so its path is bounded to one core period
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# no hold check on an asynchronous reset input, but the flow repairs hold from it, since the shift mode times it
if {![info exists ::scan_free] || !$::scan_free} {
  set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
}

# clock domain crossings
set sync_inputs [get_pins *u_sync*.stage1*/D]
# the first stage of every two-flop synchroniser samples an asynchronous signal, so its path is bounded to one core period
set_max_delay 937.5 -ignore_clock_latency -to $sync_inputs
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
