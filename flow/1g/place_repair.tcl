# The cell limits of the repair after the tree. Scan flip-flops and clock gates keep their cells, so
# the registers stay in LVT, and the kit's weakest cells stay out, as the chain checks expect.
set_dont_use $::env(DONT_USE_CELLS)
