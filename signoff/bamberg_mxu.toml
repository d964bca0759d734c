include = "signoff/bamberg_mxu.limits.toml"
design = "designs/bamberg_mxu.json"
patience = 4

[files]
synth = "build/bamberg_mxu/results/asap7/bamberg_mxu/base/1_2_yosys.v"
odb = "build/bamberg_mxu/results/asap7/bamberg_mxu/base/6_final.odb"
gds = "build/bamberg_mxu/results/asap7/bamberg_mxu/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bamberg_mxu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bamberg_mxu.shift.sdc"]

[[macro]]
name = "mxu_tile"
