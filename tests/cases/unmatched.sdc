source constraints/func.sdc

# A register that the design does not have.
set_false_path -to [get_cells u_delivery/no_such_register*]
