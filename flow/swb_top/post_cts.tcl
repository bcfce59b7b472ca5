# TREE BUFFERS IN THEIR SEGMENTS
source [file join [file dirname [info script]] clock_segments.tcl]
set_propagated_clock [all_clocks]
segment_buffers_home
detailed_placement

# SCAN CHAINS
# Placement stitched the chains by location; with the tree built they are
# stitched again in clock tree order (see the script).
set ::scan_tree_order 1
source [file join [file dirname [info script]] stitch_scan_chains.tcl]

# TAP DELAYS
# The taps measure propagated arrivals. The SDC is sourced only after them,
# because its port budgets take their reference pin from the registers'
# mean arrival, and OpenSTA cannot replace an input delay that has a
# reference pin.
segment_delays
leaf_delays
global_connect

# CONSTRAINTS
# The stage read its SDC with ideal clocks. Sourcing it again with the tree
# built propagates the clocks and moves the port budgets to the mean arrival.
set ::clock_tree_built 1
source $::env(SWB_SDC)

# REPAIR
# As in the partition, the HB delay cells are freed for this repair, since
# the platform bars every xp cell and plain buffers run out first.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
estimate_parasitics -placement

# In top-cts-6 clock gate enable and test nets reached 560 ps of slew
# against the limit of 320 ps, and repair_timing does not fix slew.
# The routed top read 1,304 pins over the slew limit at SS (top-signoff-4
# on top-final-5), 1,184 of them within 25% of it, where placement
# parasitics had read them under it, so the repair here aims below the
# limit by TOP_CTS_SLEW_MARGIN and TOP_CTS_CAP_MARGIN percent. test_mode is
# held at 0 by case analysis in the flow's mode, which leaves its net
# without slews, and it reached 0.77 ns: the repair sees it free.
unset_case_analysis [get_ports test_mode]
set margins {}
foreach {flag name} {-slew_margin TOP_CTS_SLEW_MARGIN -cap_margin TOP_CTS_CAP_MARGIN} {
  lappend margins $flag $::env($name)
}
if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
  lappend margins -match_cell_footprint
}
repair_design -verbose {*}$margins
set_case_analysis 0 [get_ports test_mode]
detailed_placement
# Setup only here: hold waits for the second tap round. Repaired here too,
# hold took 6,241 delay cells on scan links before the taps were measured
# again, and setup fell to -309 ps (top-cts-17).
# The routed top's setup came out worse than the tree's on placement
# parasitics (-132.2 against -12.6 ps, top-signoff-4), so setup is repaired
# here to TOP_CTS_SETUP_MARGIN ps.
estimate_parasitics -placement
set stage_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_CTS_SETUP_MARGIN)
repair_timing_helper -setup -max_buffer_percent 30
set ::env(SETUP_SLACK_MARGIN) $stage_margin
detailed_placement

# SECOND TAP ROUND
# Repair and legalization move registers and leaf buffers, so the taps are
# measured again before hold is repaired.
segment_delays
leaf_delays
global_connect
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 30
detailed_placement
check_placement -verbose

# REPORTS
# The partitions' clock pins are sinks whose own insertion delay comes from
# the abstract's Liberty (min and max clock tree path).
segment_report
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks core_clk
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
