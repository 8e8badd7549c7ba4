set stage $::env(REPORT_STAGE)
set reports $::env(REPORTS_DIR)

# TIMING
report_worst_slack -max -digits 1 > $reports/${stage}_wns.rpt
report_tns -digits 1 > $reports/${stage}_tns.rpt
report_worst_slack -min -digits 1 > $reports/${stage}_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 \
  > $reports/${stage}_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 \
  > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
report_design_area > $reports/${stage}_area.rpt

# CLOCKS
if {$stage ne "place"} {
  report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
}
