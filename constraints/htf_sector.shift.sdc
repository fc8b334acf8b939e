# clocks
# both clocks shift at 100 MHz from one source and stay related
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# abutting blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan controls
# scan_en stays free, so that this mode times the capture cycle of a test (scan_en low)
# as well as the shift (scan_en high), both with test_mode high
# test_mode opens every clock gate and holds the synchronized resets inactive
set_case_analysis 1 [get_ports test_mode]

# port budgets count from the mean clock arrival at the registers, not from the clock pin,
# because the tree adds its insertion delay inside the block while the neighbours hang off the chip tree
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival axi_clk]

# stub links and event strobe from the router
set router_inputs [get_ports {stub0_* stub1_* stub2_* stub3_* stub_sync}]
set_input_delay {*}$core_clock -max 285 $router_inputs
set_input_delay {*}$core_clock -min 0 $router_inputs

# fitter link
set fitter_outputs [get_ports {trk_data* trk_valid}]
set_output_delay {*}$core_clock -max 320 $fitter_outputs
set_output_delay {*}$core_clock -min 0 $fitter_outputs

# control port on axi_clk
set control_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$control_clock -max 640 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs
set_output_delay {*}$control_clock -max 640 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs

# scan chains, 0 to 14 on clk and 15 on axi_clk, with 30% of the shift period outside the block
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$control_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$control_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$control_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$control_clock -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and axi_rst_n are asynchronous and reach only the clear pins of the reset synchronizers,
# which retime the release. Their wire keeps the functional bound of one clk period, and the
# removal check is dropped because the release is sampled by the synchronizer itself.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay 709 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
