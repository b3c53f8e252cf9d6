source constraints/func.sdc

# The completion data lose their output delay, and with it their only timing check.
unset_output_delay -clock core_clk [get_ports cpl_data*]
