include = ["signoff/swb_top.limits.toml", "signoff/swb_top_common.toml"]

[files]
synth = "build/flow/swb_top/results/asap7/swb_top/base/1_2_yosys.v"
odb = "build/flow/swb_top/results/asap7/swb_top/base/6_final.odb"
gds = "build/flow/swb_top/results/asap7/swb_top/base/6_final.gds"

[[macro]]
name = "swb_part"
lef = "build/flow/swb_part_abstract/swb_part.lef"
gds = "build/flow/swb_part/results/asap7/swb_part/base/6_final.gds"
lib = { slow = "build/flow/swb_part_abstract/swb_part_slow.lib", typical = "build/flow/swb_part_abstract/swb_part_typical.lib", fast = "build/flow/swb_part_abstract/swb_part_fast.lib" }
