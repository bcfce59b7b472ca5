include = ["signoff/swb_part.limits.toml", "signoff/swb_part_common.toml"]

[files]
synth = "build/flow/swb_part/results/asap7/swb_part/base/1_2_yosys.v"
odb = "build/flow/swb_part/results/asap7/swb_part/base/6_final.odb"
gds = "build/flow/swb_part/results/asap7/swb_part/base/6_final.gds"
