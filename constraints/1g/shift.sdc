# Generated from constraints/shift.sdc by flow/1g/constraints.tcl; the 1.0 GHz grade's core period, hold uncertainty and transition limit.
set shift_period 10000

# CLOCKS
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift: every scan flip-flop takes SI, and inferred clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the coarse clock gates are held open.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {ch*} -filter "direction == output"]
set_load 8 [get_ports {desc_* strm_* cpl_* ring_out_* scan_out*}]
set_max_transition 90 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their arcs carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# Chains 0 to 14 and everything but the ring run on the core clock. The resets are timed inputs into
# the first stages of their synchronizers.
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {ch* desc_* strm_* cpl_* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]} -filter "direction == input"]
set core_outputs [get_ports {ch* desc_* strm_* cpl_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]} -filter "direction == output"]
set_input_delay {*}$outside -max 4500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING CLOCK PORTS
# Chain 15 runs on the ring clock.
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# CROSSINGS
# The two clocks come from separate pins in shift too, so the handshake and reset crossings keep the
# functional mode's bound of a transfer within one period and carry no hold relation. Chains never
# cross between the clocks.
set_max_delay $shift_period -ignore_clock_latency \
  -from [get_cells {u_ring_node/req$* u_ring_node/write$* u_ring_node/addr* u_ring_node/wdata*}] -to [get_clocks core_clk]
# The handshake signals have no hold relation to the unrelated core clock.
set_false_path -hold \
  -from [get_cells {u_ring_node/req$* u_ring_node/write$* u_ring_node/addr* u_ring_node/wdata*}] -to [get_clocks core_clk]
# The response signals are held stable while ack is high, bounded like the request.
set_max_delay $shift_period -ignore_clock_latency \
  -from [get_cells {u_regs/ack$* u_regs/rdata* u_regs/error$*}] -to [get_clocks ring_clk]
# The response signals have no hold relation to the unrelated ring clock.
set_false_path -hold -from [get_cells {u_regs/ack$* u_regs/rdata* u_regs/error$*}] -to [get_clocks ring_clk]
# The core reset enters a synchronizer in the ring node.
set_max_delay $shift_period -ignore_clock_latency -from [get_cells {u_clk_ctrl/rst$*}] -to [get_clocks ring_clk]
# The core reset has no hold relation to the unrelated ring clock.
set_false_path -hold -from [get_cells {u_clk_ctrl/rst$*}] -to [get_clocks ring_clk]
# The synchronized ring reset enters a synchronizer in the register block.
set_max_delay $shift_period -ignore_clock_latency -from [get_cells {u_ring_reset_sync/second_stage$*}] -to [get_clocks core_clk]
# The synchronized ring reset has no hold relation to the unrelated core clock.
set_false_path -hold -from [get_cells {u_ring_reset_sync/second_stage$*}] -to [get_clocks core_clk]
