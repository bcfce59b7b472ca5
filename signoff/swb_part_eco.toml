include = ["signoff/swb_part.limits.toml", "signoff/swb_part_common.toml"]

# The synthesized netlist is the frozen design's: the ECO changes no RTL.
[files]
synth = "build/flow/swb_part/results/asap7/swb_part/base/1_2_yosys.v"
odb = "build/eco/swb_part/6_final.odb"
gds = "build/eco/swb_part/6_final.gds"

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
start = "build/flow/swb_part/results/asap7/swb_part/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the ECO may only swap banned cells, size cells and add buffers; the top places eight copies by the frozen outline and pins, and the clock tree sets the latency that the top is balanced to"
