# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
switch $::env(VIEW_CORNER) {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "Views: unknown corner $::env(VIEW_CORNER)" }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(SPEF)

# A timing view holds the block's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cowbell_$::env(VIEW_CORNER) $::env(VIEW)

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
