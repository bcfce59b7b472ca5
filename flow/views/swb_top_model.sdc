# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# TEST MODE
# test_mode is held at 0, so that the resets meet their synchronizers. With
# it free, both reset pins would reach the AHB outputs through the
# synchronizer bypass, and the view would carry combinational arcs from them.
set_case_analysis 0 [get_ports test_mode]
