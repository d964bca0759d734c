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

# PORT BUDGETS
# Every tile port is registered at the tile's edge, so the top keeps 900 ps of each cycle for the wires
# between its network or gather registers and the tile.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into four chains after global placement"

# DESIGN REVIEW FAULTS
# Each patch brings a fault of the design review back into the processing element, and the bench
# run that the review names for it must fail.
[[fault]]
name = "r1_first_update_exponent"
patch = "tests/cases/faults/r1_first_update_exponent.patch"
fails = "bench:run/test=first_update"

[[fault]]
name = "r1_first_update_nan"
patch = "tests/cases/faults/r1_first_update_nan.patch"
fails = "bench:run/test=first_update"

[[fault]]
name = "c3_magnitude_truncation"
patch = "tests/cases/faults/c3_magnitude_truncation.patch"
fails = "bench:run/test=first_update"

# POWER
# The tile's power on the workload at TT, from 7.45 mW with the stock clock tree.
[[goal]]
figure = "power_mw"
max = 6.3
