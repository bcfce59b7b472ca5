set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# CORE CLOCK
set period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram has a typical view only, so it gets twice the standard-cell margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# TEST MODE
# The flow leaves the scan controls free so that shift paths also get hold repair.
if {$mode eq "func"} {
  # Mission mode: no shift, resets and clock gates as in operation.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode: scan_en is free, so that the mode times its change between
  # shift and capture to every scan flop and clock gate test pin at the 10 ns
  # period, as well as the shift and capture paths behind it.
  set_case_analysis 1 [get_ports test_mode]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SPINE EDGE
set broadcast [get_ports {core_rst_n bc_valid bc_fig* bc_rows* bc_cols* bc_none bc_last bc_halo* bc_band*}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Requests and their credits cross the spine from the east end in one cycle.
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {rq_valid rq_tile* rq_port*}]
set_input_delay {*}$outside -min 0 [get_ports {rq_valid rq_tile* rq_port*}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports rq_credit]
set_output_delay {*}$outside -min 0 [get_ports rq_credit]

set status [get_ports {bc_credit st_*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $status
set_output_delay {*}$outside -min 0 $status

# OUTER EDGE
# Records and their credits run the outer channel to the crossbar at the east end.
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports rec_credit]
set_input_delay {*}$outside -min 0 [get_ports rec_credit]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {rec_valid rec_data* rec_last rec_empty rec_port*}]
set_output_delay {*}$outside -min 0 [get_ports {rec_valid rec_data* rec_last rec_empty rec_port*}]

# SCAN
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
if {$mode eq "flow"} {
  # The flow's own mode timed scan_en at the mission period, so setup repair
  # buffered its tree to every scan flop and clock gate for 1.1 ns. func holds
  # scan_en at 0 by case analysis, and shift times it against the 10 ns
  # period, 60% of which is left after the 40% input budget. This bound gives
  # the flow that shift requirement; hold is unchanged, so shift paths still
  # get hold repair.
  # test_mode drives nothing inside the partition and is bounded alike.
  set_max_delay [expr {0.60 * 10000.0}] -from [get_ports {scan_en test_mode}]
}
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
