include = ["signoff/swb_top.limits.toml", "signoff/swb_top_common.toml"]

# The synthesized netlist is the frozen design's: the ECO changes no RTL.
[files]
synth = "build/flow/swb_top/results/asap7/swb_top/base/1_2_yosys.v"
odb = "build/eco/swb_top/6_final.odb"
gds = "build/eco/swb_top/6_final.gds"

# CORNERS
# The kit release raises M1 to M7 capacitance by 10%. Every corner extracts
# with the updated rules that scripts/kit_update.py writes.
[[corner]]
name = "SS"
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/asap7/rcx_patterns.rules"

# FROZEN DESIGN
[frozen]
start = "build/flow/swb_top/results/asap7/swb_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = ["fix_skew_buffer_*", "fix_clock_buffer_*", "clk_leaf_delay_23", "clk_leaf_delay_24", "clk_leaf_delay_25", "clk_leaf_delay_26", "clk_leaf_delay_27", "clk_leaf_delay_28", "clk_leaf_delay_29", "clk_leaf_delay_43", "clk_leaf_delay_45", "clk_leaf_delay_46", "clk_leaf_delay_47", "clk_leaf_delay_483", "clk_leaf_delay_512", "clk_leaf_delay_515", "u_req_route.g_port[1].body_write[0]$_SDFFE_PP0P_", "u_req_route.g_port[1].body_write[1]$_SDFFE_PP0P_", "fix_input_skew_buffer_*", "u_band.current_band[7]$_DFFE_PP_", "u_band.current_band[16]$_DFFE_PP_", "u_band.current_band[24]$_DFFE_PP_", "u_band.current_band[26]$_DFFE_PP_", "u_band.current_band[33]$_DFFE_PP_", "u_band.current_band[35]$_DFFE_PP_", "u_band.current_band[42]$_DFFE_PP_", "u_band.current_band[44]$_DFFE_PP_", "u_band.current_band[51]$_DFFE_PP_", "u_band.current_band[52]$_DFFE_PP_", "u_band.current_band[62]$_DFFE_PP_"]
reason = "the ECO may only swap banned cells, size cells and add buffers; the chip places the block by its frozen outline and pins, and the partitions stay where the frozen floorplan put them. The clock tree keeps its cells, places and sinks except for the buffers that the ECO's finishing round (flow/route/fix_eco.tcl) adds: delay buffers ahead of leaf buffers that the higher wire capacitance left too early for the flat skew target, a clock buffer that takes register clock pins off a leaf net over the ECO's clock slew bound, and skew buffers that clock the registers at the end of the input paths with the least setup slack later, since flat timing counts the port budgets from a later mean clock arrival than the top. The 14 leaf buffers and the 13 registers named here keep their masters and places and change only their clock driver (eco-top-10, eco-top-13)"

# The partitions are the ECO partition, signed off by its own configuration.
[[macro]]
name = "swb_part"
lef = "build/eco/swb_part_abstract/swb_part.lef"
gds = "build/eco/swb_part/6_final.gds"
lib = { slow = "build/eco/swb_part_abstract/swb_part_slow.lib", typical = "build/eco/swb_part_abstract/swb_part_typical.lib", fast = "build/eco/swb_part_abstract/swb_part_fast.lib" }
report = "build/signoff/swb_part_eco/report.json"
