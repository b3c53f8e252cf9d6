create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]

# The clock port's own weak driver takes all 120 registers with no tree, so the edges at their clock
# pins are far slower than 55 ps.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
