# KEEP-OUTS
# Rows are cut 2 um short of every macro, which keeps cells off the pin edges and leaves room for the
# access wires. The channels and gaps are all wider than 14 um, so every row piece gets taps.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2
