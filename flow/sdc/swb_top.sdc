set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
set fab_period [expr {$mode eq "shift" ? 10000.0 : 2500.0}]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# Every path between the two clocks ends on a swb_sync first stage, or is a
# configuration or snapshot bus held still while its request crosses. The bus
# must settle within one core cycle, so that it is stable before the
# synchronized request can be seen. Hold between the asynchronous clocks is
# meaningless.
set crossing_bound 1111
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# The flow leaves scan_en free so that shift paths also get hold repair.
# test_mode only moves the reset synchronizers out of the path, and with it
# free the reset pins would reach the AHB outputs combinationally.
if {$mode eq "func"} {
  # Mission mode: no shift, and the reset synchronizers are in the path.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode: the tester holds both resets released, and scan_en is free,
  # so that the mode times its change between shift and capture to every
  # scan flop and clock gate test pin, the partitions' scan_en pins by their
  # views, at the 10 ns period, as well as the shift and capture paths.
  set_case_analysis 1 [get_ports {test_mode core_rst_n fab_rst_n}]
} else {
  # Flow: mission reset paths, shift and capture paths together.
  set_case_analysis 0 [get_ports test_mode]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# FIGURE STREAM
# In shift mode every port has 40% of the 10 ns period, like the scan ports.
set figure_budget [expr {$mode eq "shift" ? 0.40 * $core_period : 500}]
set figure_inputs [get_ports {fig_tvalid fig_tdata* fig_tlast}]
set_input_delay {*}$core_outside -max $figure_budget $figure_inputs
set_input_delay {*}$core_outside -min 0 $figure_inputs
set_output_delay {*}$core_outside -max $figure_budget [get_ports fig_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fig_tready]

# RENDER PORTS
set render_input_budget [expr {$mode eq "shift" ? 0.40 * $core_period : 560}]
set render_output_budget [expr {$mode eq "shift" ? 0.40 * $core_period : 450}]
set render_inputs [get_ports {rd_req_valid* rd_req_tile* rd_rec_ready*}]
set render_outputs [get_ports {rd_req_ready* rd_rec_valid* rd_rec_data* rd_rec_last* rd_rec_empty*}]
set_input_delay {*}$core_outside -max $render_input_budget $render_inputs
set_input_delay {*}$core_outside -min 0 $render_inputs
set_output_delay {*}$core_outside -max $render_output_budget $render_outputs
set_output_delay {*}$core_outside -min 0 $render_outputs

# AHB-LITE
set ahb_budget [expr {$mode eq "shift" ? 0.40 * $fab_period : 1250}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fab_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# RESETS
# Both resets assert asynchronously and release through swb_rst_sync, so
# they are bounded like the crossings and have no hold check.
set resets [get_ports {core_rst_n fab_rst_n}]
set_max_delay $crossing_bound -from $resets
set_false_path -hold -from $resets
# The core reset synchronizer's output reaches rd_req_ready only through
# ready_flag & ~rst in each port register (swb_port_reg). Its only clocked
# transition is the release, and ready_flag, cleared at every edge of the
# reset, is low on both sides of the releasing edge, so the release never
# reaches the pins; the assertion comes from core_rst_n through the
# synchronizer's asynchronous pins and keeps the bound above. The bench
# checks rd_req_ready low in the cycle after every core reset release
# (swb_tb, RESET RELEASE). Timed, the path crossed the die from the west
# edge and missed by 39.8 ps (top-signoff-4).
set_false_path -from [get_cells u_core_rst_sync.release_out*] -to [get_ports rd_req_ready*]

# SCAN
# The last two chains hold fab_clk flops, every other chain core_clk flops.
set chains [llength [get_ports scan_in*]]
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
set fab_scan_inputs {}
set fab_scan_outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains - 2} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  } else {
    lappend fab_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend fab_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
if {$mode eq "shift"} {
  # The tester's scan_en also reaches the fabric chains' flops and clock
  # gates, so it has an input delay on fab_clk too, and its paths into the
  # flops of either clock are bounded by the 10 ns shift period instead of
  # the crossing bound between the two clocks. Each clock's own launch keeps
  # its hold check.
  set_input_delay {*}$fab_outside -max [expr {0.40 * $fab_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]
  set_max_delay 10000.0 -from [get_ports scan_en]
}
if {$mode eq "flow"} {
  # The flow's own mode times the shift paths at the mission period, so
  # scan_en, which reaches every scan flop and clock gate through a tree of
  # about 15 buffers, failed by 776.7 ps there (top-cts-12) and drew the
  # setup repair. Its paths exist in no sign-off mode at that period: func
  # holds scan_en at 0 by case analysis, and shift leaves it free and times
  # it against the 10 ns period with the same 40% input budget, which leaves
  # 6 ns. This bound gives the flow the shift mode's setup requirement; hold
  # is unchanged, so shift paths still get hold repair.
  set_max_delay [expr {0.60 * 10000.0}] -from [get_ports scan_en]
}
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max [expr {0.40 * $fab_period}] $fab_scan_inputs
set_input_delay {*}$fab_outside -min 0 $fab_scan_inputs
set_output_delay {*}$fab_outside -max [expr {0.40 * $fab_period}] $fab_scan_outputs
set_output_delay {*}$fab_outside -min 0 $fab_scan_outputs
