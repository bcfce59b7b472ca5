include = "signoff/swb_top.limits.toml"
design = "designs/swb_top.json"

[files]
synth = "build/flow/swb_top/results/asap7/swb_top/base/1_2_yosys.v"
odb = "build/flow/swb_top/results/asap7/swb_top/base/6_final.odb"
gds = "build/flow/swb_top/results/asap7/swb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/swb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/swb_top.sdc"]

[[macro]]
name = "swb_part"
lef = "build/flow/swb_part_abstract/swb_part.lef"
gds = "build/flow/swb_part/results/asap7/swb_part/base/6_final.gds"
lib = { slow = "build/flow/swb_part_abstract/swb_part_slow.lib", typical = "build/flow/swb_part_abstract/swb_part_typical.lib", fast = "build/flow/swb_part_abstract/swb_part_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS
# Scan, clock, reset and test ports in mission mode, and every port in shift
# mode, where the SDC gives each port 40% of the 10 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the top's flops are swapped for muxed-D scan flops after floorplan and stitched into chains after global placement, and the partitions' chains are joined to the top's scan ports"
