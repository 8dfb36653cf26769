# sikkim_ddp functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 853 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan controls
# Hold scan_en and scan_mode low, because this mode times capture only and shift has its own file.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the memories by 10%, because the kit has only a typical view of them.
set memories [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Stream
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 340 [get_ports {rx_valid rx_data* rx_queue* rx_bytes* rx_seq*}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_data* rx_queue* rx_bytes* rx_seq*}]
set_output_delay {*}$outside -max 340 [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# Host write
set_input_delay {*}$outside -max 385 [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set_input_delay {*}$outside -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awid* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_output_delay {*}$outside -max 385 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Command
set_input_delay {*}$outside -max 385 [get_ports {cmd_valid cmd_data* cmd_rsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data* cmd_rsp_ready}]
set_output_delay {*}$outside -max 385 [get_ports {cmd_ready cmd_rsp_valid cmd_rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ready cmd_rsp_valid cmd_rsp_data*}]

# Resync
set_input_delay {*}$outside -max 465 [get_ports {rsy_req_ready rsy_cfm_valid rsy_cfm_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rsy_req_ready rsy_cfm_valid rsy_cfm_data*}]
set_output_delay {*}$outside -max 465 [get_ports {rsy_req_valid rsy_req_data* rsy_cfm_ready}]
set_output_delay {*}$outside -min 0 [get_ports {rsy_req_valid rsy_req_data* rsy_cfm_ready}]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in_valid ring_in_data* ring_id*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data* ring_id*}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Resets
# Bound the reset inputs to one core period, because they assert asynchronously and release through ddp_reset_sync, whose first stage resolves the release.
set_max_delay 853 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop hold on the reset inputs, because the synchronizers take them at any time.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Scan data
# Give scan_in its chain's clock, so that the first SI of each chain is an endpoint that the bound below times.
set core_scan_in {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay {*}$outside 0 [get_ports $core_scan_in]
set_input_delay {*}$ring_outside 0 [get_ports {scan_in[15]}]
# Bound scan_in to one core period, because it carries no data in this mode and shift timing has its own file.
set_max_delay 853 -ignore_clock_latency -from [get_ports scan_in*]
# Drop hold from scan_in, because nothing is captured from it in this mode.
set_false_path -hold -from [get_ports scan_in*]
# Give scan_out its chain's clock and a budget of 100 ps. In this mode the flow's scan_en gate holds it low, so no
# path reaches it on the routed block, and before the gates go in at global routing it is timed as any output.
set core_scan_out [lmap port $core_scan_in {string map {scan_in scan_out} $port}]
set_output_delay {*}$outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Clock domain crossings
# Bound clk to ring_clk paths to one core period, because every crossing goes through a ddp_sync pair or is held data behind a synchronized toggle.
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound ring_clk to clk paths to one core period, for the same reason.
set_max_delay 853 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, because their edges have no fixed relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from ring_clk to clk, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
