# The constraints of one mode as the timer holds them once the tree stands. Each port budget then
# counts from a register clock pin at the mean arrival, and the file needs no helper script.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(SPEF)
write_sdc -no_timestamp $::env(MODE_SDC)
