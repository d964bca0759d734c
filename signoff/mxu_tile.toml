include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"
patience = 2

[files]
synth = "build/mxu_tile/results/asap7/mxu_tile/base/1_2_yosys.v"
odb = "build/mxu_tile/results/asap7/mxu_tile/base/6_final.odb"
gds = "build/mxu_tile/results/asap7/mxu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile.shift.sdc"]
