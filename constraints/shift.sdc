# sikkim_ddp scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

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

# Core ports
# Leave scan_en free, so that both the shift and the capture paths are timed at the shift clock.
# Chains 0 to 14 hold the core's flops, and chain 15 the ring node's.
set core_scan {scan_en scan_mode}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set outside [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" [concat {rst_n rx_* axi_* cmd_* rsy_*} $core_scan]]
set core_outputs [get_ports -filter "direction == output" [concat {rx_* axi_* cmd_* rsy_*} $core_scan]]
set_input_delay {*}$outside -max 2500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ring ports
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_id* scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[15]}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# Bound the reset inputs to one shift period, because they assert asynchronously and release through ddp_reset_sync.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop hold on the reset inputs, because the synchronizers take them at any time, as in functional mode.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Bound clk to ring_clk paths to one shift period, because every crossing goes through a ddp_sync pair or is held data behind a synchronized toggle, and no chain crosses.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound ring_clk to clk paths to one shift period, for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the two clocks, because a capture pulses clk and ring_clk in separate cycles.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from ring_clk to clk, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
