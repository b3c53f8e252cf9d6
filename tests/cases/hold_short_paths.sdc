create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]

# Each later stage is clocked 150 ps after the one before it, far more than the register-to-register
# delay, so every stage needs a string of hold buffers.
set_clock_latency 150 [get_pins stage_2/CLK]
set_clock_latency 300 [get_pins stage_3/CLK]
set_clock_latency 450 [get_pins stage_4/CLK]
