# PARASITICS BY CORNER
# The stock report reads the SPEF once for both corners. Reading it for each
# corner on its own gives the fast-corner hold that sign-off sees.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# REPORTS
set report $::env(REPORTS_DIR)/6_corners.rpt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_clock_latency -clocks core_clk >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} >> $report
}
report_tns -max >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
