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

# HARDENED TILE
# The timing views are written one corner per session from the routed tile, without the clock
# port's driving cell.
[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/results/asap7/mxu_tile/base/mxu_tile.lef"
gds = "build/mxu_tile/results/asap7/mxu_tile/base/6_final.gds"
lib = { slow = "build/mxu_tile/results/asap7/mxu_tile/base/mxu_tile_slow.lib", fast = "build/mxu_tile/results/asap7/mxu_tile/base/mxu_tile_fast.lib", typical = "build/mxu_tile/results/asap7/mxu_tile/base/mxu_tile_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 17 chains after global placement"

# CLOCK-DOMAIN CROSSINGS
# The ring clock is asynchronous to the core clock. Seeds cross by a request and acknowledge
# handshake, each level through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.seed_request", "u_ring.seed_ack"]
reason = "request and acknowledge levels of the seed handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_in_reset"]
reason = "core reset status level, held 12 clk cycles past rst_n so that it lasts at least four ring cycles, and kept in the ring domain until a STATUS read returns it; it reads as in reset until the first synchronized value"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_seed", "u_ring.hold_tile"]
to = ["u_ring.seed_data", "u_ring.seed_tile"]
reason = "written only while no transfer is busy and held while the request is high; captured on the synchronized request's rising edge"

# RESERVED COMMAND BITS
[[allow]]
what = "unread_input"
names = ["cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]"]
reason = "command word bits 31:12 must be zero and are ignored, as the interface specification's command word table gives them; the sequencer reads bits 11:0 only"

# DESIGN REVIEW FAULTS
# Each patch brings a fault of the design review back into the top, and the bench run that the
# review names for it must fail.
[[fault]]
name = "r2_gather_fixed_groups"
patch = "tests/cases/faults/r2_gather_fixed_groups.patch"
fails = "bench:run/test=random"

[[fault]]
name = "r3_registered_bank_release"
patch = "tests/cases/faults/r3_registered_bank_release.patch"
fails = "bench:run/test=pacing"

[[fault]]
name = "r4_shallow_result_fifo"
patch = "tests/cases/faults/r4_shallow_result_fifo.patch"
fails = "bench:run/test=pacing"

[[fault]]
name = "r5_toggle_seed_handshake"
patch = "tests/cases/faults/r5_toggle_seed_handshake.patch"
fails = "bench:run/test=seed_resets"

[[fault]]
name = "r7_unframed_ring"
patch = "tests/cases/faults/r7_unframed_ring.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "r8_alternating_fills"
patch = "tests/cases/faults/r8_alternating_fills.patch"
fails = "bench:run/test=pairing"

[[fault]]
name = "r9_taken_read_forwarded"
patch = "tests/cases/faults/r9_taken_read_forwarded.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "c1_timing_paired_fills"
patch = "tests/cases/faults/c1_timing_paired_fills.patch"
fails = "bench:run/test=pairing"

[[fault]]
name = "c4_seed_ack_in_reset"
patch = "tests/cases/faults/c4_seed_ack_in_reset.patch"
fails = "bench:run/test=seed_in_reset"

[[fault]]
name = "c5_unheld_reset_status"
patch = "tests/cases/faults/c5_unheld_reset_status.patch"
fails = "bench:run/test=reset_status"

# POWER
# The top's own cells on the workload at TT, without the tiles and SRAMs, from 14.8 mW with the stock
# clock tree. The tiles count with their own run's figure.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 12.6
