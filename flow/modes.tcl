# BOTH MODES
# Hold is repaired in the shift mode too. There ring_rst_n is a timed input on ring_clk into the first
# stage of its synchronizer, which the functional mode leaves to a false path, and it missed hold by
# 6.9 ps at the fast corner while repair saw the functional mode alone. The first mode named replaces
# the default one and drops its constraints, so the functional constraints are read again.
proc time_both_modes {} {
  set_mode func
  read_sdc $::env(FUNC_CONSTRAINTS)
  read_sdc -mode shift $::env(SHIFT_CONSTRAINTS)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
}
