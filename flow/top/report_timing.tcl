foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# Behind the clock tree the port budgets follow the mean register arrival.
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
source $::env(TOP_FLOW_DIR)/timing.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "wns [format %.1f [sta::worst_slack -max]]"
puts $report "tns [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold [format %.1f [sta::worst_slack -min]]"
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_REPORT)
