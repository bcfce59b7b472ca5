include = "signoff/swb_top.limits.toml"
design = "designs/swb_top.json"

[files]
synth = "build/flow/swb_top/results/asap7/swb_top/base/1_2_yosys.v"
odb = "build/flow/swb_top/results/asap7/swb_top/base/6_final.odb"
gds = "build/flow/swb_top/results/asap7/swb_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
