set core_period 1111
set ring_period 10000

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# Functional mode: scan multiplexers select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the path and the test enables of the clock gates are low.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {ch*} -filter "direction == output"]
set_load 8 [get_ports {desc_* strm_* cpl_* ring_out_* scan_out*}]
set_max_transition 120 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their arcs carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

source /opt/signoff/sdc.tcl

# CHANNEL LINKS
set outside [at_mean_arrival core_clk]
set channel_inputs [get_ports {ch*} -filter "direction == input"]
set channel_outputs [get_ports {ch*} -filter "direction == output"]
set_input_delay {*}$outside -max 445 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 445 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# DESCRIPTOR, STREAM AND COMPLETION PORTS
set host_inputs [get_ports {desc_* strm_* cpl_*} -filter "direction == input"]
set host_outputs [get_ports {desc_* strm_* cpl_*} -filter "direction == output"]
set_input_delay {*}$outside -max 555 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 555 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# REGISTER RING
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# SCAN PORTS
# The scan ports are idle in functional mode. Chains 0 to 14 keep the budget of the host ports, and
# chain 15, on the ring clock, that of the ring ports, so that every port stays timed.
set outside [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 555 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 555 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# core_rst_n is asynchronous and enters only the first stage of its synchronizer, so it is bounded to
# one core period instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The asynchronous core reset has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asynchronous and enters only the first stage of its synchronizer, bounded like the core reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The asynchronous ring reset has no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]

# RING HANDSHAKE INTO THE CORE
# req reaches the core through a two-stage synchronizer, and write, addr and wdata are held stable while
# req is high, so these paths need only arrive within one core period, whatever the clocks' phase.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells {u_ring_node/req$* u_ring_node/write$* u_ring_node/addr* u_ring_node/wdata*}] -to [get_clocks core_clk]
# The same handshake signals have no hold relation to the unrelated core clock.
set_false_path -hold \
  -from [get_cells {u_ring_node/req$* u_ring_node/write$* u_ring_node/addr* u_ring_node/wdata*}] -to [get_clocks core_clk]

# RESPONSE INTO THE RING DOMAIN
# ack reaches the ring node through a two-stage synchronizer. rdata and error are loaded as ack rises and
# then kept, through a core reset too, until the next access, which starts only after ack has fallen. They
# are stable whenever the ring node takes them after ack's synchronizer, so they are bounded like the request.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells {u_regs/ack$* u_regs/rdata* u_regs/error$*}] -to [get_clocks ring_clk]
# The response signals have no hold relation to the unrelated ring clock.
set_false_path -hold -from [get_cells {u_regs/ack$* u_regs/rdata* u_regs/error$*}] -to [get_clocks ring_clk]

# RESETS ACROSS THE DOMAINS
# The stretched core reset enters a synchronizer in the ring node and lasts at least four ring periods.
# The bound also keeps a core reset ahead of the fall of ack, which comes two core cycles or more after
# the ring node lowers req, so the ring node sees a reset that met an access before it answers.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_clk_ctrl/rst$*}] -to [get_clocks ring_clk]
# The stretched core reset has no hold relation to the unrelated ring clock.
set_false_path -hold -from [get_cells {u_clk_ctrl/rst$*}] -to [get_clocks ring_clk]
# The synchronized ring reset enters a synchronizer in the register block.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_ring_reset_sync/second_stage$*}] -to [get_clocks core_clk]
# The synchronized ring reset has no hold relation to the unrelated core clock.
set_false_path -hold -from [get_cells {u_ring_reset_sync/second_stage$*}] -to [get_clocks core_clk]
