# One corner is loaded a session. With several loaded, a view took the slow
# clock-to-output at the fast corner too, which hides hold at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The SDC reads its port budgets from the built tree, and carries no driving
# cell, which would otherwise be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_LIB)
