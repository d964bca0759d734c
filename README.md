# bamberg-mxu

bamberg-mxu is the 8-bit float matrix-multiply slice of a training accelerator. Each
cycle it applies one rank-1 update to a 16x16 output tile (C += a·bᵀ) in 256
processing elements, and it drains finished tiles through a 128-bit result stream
while the next product runs. It is built in ASAP7 at 800 MHz as 16 instances of one
hardened tile (`mxu_tile`, 4x4 processing elements) under the top `bamberg_mxu`,
which holds the command sequencer, eight 256x64 SRAMs, the operand network, the
result gather and a node of the core's register ring. The outline is an L: a 3:2
rectangle less its northeast quarter.

![Placed top on the L outline](runs/bamberg_mxu_placed.png)

The design is **not signed off**. The tile (`mxu_tile`) is routed to GDS and its
full `signoff` run says SIGNOFF PASS. The top is placed, has its clock tree and is
globally routed with no overflow. Its detailed route was not finished in this pass, so
the top's GDS, its `signoff` run and flat timing on the routed top are still to come.
The RTL is frozen at commit `605299c`.

## Targets and results

The tile's figures come from its build with the flow of commit `3762638` and its views
and sign-off run at commit `218c9fe`. The top's come from its clock tree and global route
with the flow of commit `7f34fe2`, and the flat figures and the target check from the
databases of those builds at commit `b884478`. Each run is recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model, both rounding modes, both operand and drain orders | 10 of 10 bench runs pass at both levels | `signoff --only bench` |
| throughput | one 16x16xK product every K cycles, K = 16 to 256 | `cycles_per_k` 1.000 | workload run |
| coverage | 90% of lines and branches | 100%, 100% at both levels | tile sign-off; `make test` |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% (no survivor) | `runs/2026-12-21-mutants.rst` |
| tile sign-off | SIGNOFF PASS | **PASS**, 26 checks | `runs/2026-12-21-tile-scan-enable.rst` |
| tile setup, routed | met at SS with 5% OCV | +78.5 ps at SS | same |
| tile hold, routed | met at SS and FF | +34.1 ps at SS, +14.8 ps at FF | same |
| tile static IR drop | 1% of the 3% budget | 0.24% | same |
| tile DRC, LVS, routing, slew | clean | clean | same |
| tile utilization | 58% | 58.0% at the floorplan, 62.4% routed | `runs/2026-12-21-tile-route.rst`, top check |
| top setup at SS, global route | met | +20.7 ps | `runs/2026-12-21-top-route.rst` |
| top hold, global route | met | 10 misses, worst -17.3 ps (routed ECO to mend) | same |
| top detailed route | clean | 5 violations left (iteration 46 of 64) at the south-edge pins and SRAM joints, route unfinished | same |
| top GDS, sign-off, IR drop, DRC, LVS | met | not run yet | |
| flat timing, 16 instances | operand and drain paths met | all met at SS and FF (top at global route, estimated) | `runs/2026-12-21-flat-timing-grt.rst` |
| flat timing, whole design | met | -28.5 ps setup, -28.8 ps hold at FF on two scan paths (estimate) | same |
| SLVT share | at most 28% of all cells | 15.6% of the top's placed cells, 0% in the tile, 0.6% over all | `flow/scripts/check_top.py` |
| channels between tiles | at most 12 um | 10.0 um (20 channels) | `flow/scripts/check_top.py` |
| pin sides, macro orientation, notch | as the requirements give | met | `flow/scripts/check_top.py` |
| tile size | about 22,000 cells | 24,880 at synthesis, 26,726 routed | `runs/2026-12-21-trial-synthesis.rst` |
| top size | about 10,000 cells | 19,512 at synthesis | `runs/2026-12-21-trial-synthesis.rst` |

## Using the repository

The test command, which CI runs from `.ci/run`:

    make -j3 test

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile's flow through placement with the floorplan, supply and scan check
(`flow/scripts/check_floorplan.py`), the top's floorplan on the placed tile's views with
its outline, pin, macro and channel check (`flow/scripts/check_top.py`), the four-state
reset simulation, the scan shift simulation of the placed tile, the top's synthesis, and
`signoff run --early` at both levels. It took 15 minutes on a clean clone with an empty
HOME, with the top's detailed route running beside it.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs `signoff` in full on the tile and then the top, then the project's own checks |
| `make views` | writes the hand-off views of both levels into `build/views` (GDS, LEF, Liberty at SS, FF and TT, routed netlist, SPEF, SDC of both modes, checksums) |
| `make own-checks` | four-state reset check, tile and top floorplan checks, scan shift through every chain on the routed netlists, flat timing |
| `make flat-timing` | flat timing of both levels in sta from the sign-off runs' netlists and SPEFs, per-instance operand and drain slack |
| `make tile-final`, `make top-final` | the flows into `build/` (the top's includes the routed ECO, `top-eco`) |
| `make cases` | regenerates the testbench data in `tests/cases/` from the model |

`make signoff` and `make views` have not yet completed in one go: the top's detailed
route did not finish in this pass.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and sta, KLayout, and Python 3.11 with
pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM simulation model |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | testbench data and its generator |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and our floorplan, grid, scan and clock scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Open items

- The top's detailed route: 5 violations were left in iteration 46 of 64 when this
  pass ended, still routing. Most sit below the south edge's load pins, which stand under the SRAM columns
  where the SRAMs' macro grid brings M5 straps down to y = 0.288 um. The rest sit where
  stacked SRAMs abut. The next run keeps the M5 pins off those straps' columns and looks
  at the SRAM joint.
- Then the top's routed ECO (slew and hold), GDS, its full `signoff` run in both modes,
  flat timing on the routed top, the scan shift simulation on the routed top, and the top
  target check on the routed database (signal layers, notch wires).
- The flat run shows two scan paths about 29 ps short (estimate at the global route).
- The locked planned sizes (44,000 cells for the tile and 20,000 for the top) are
  twice the requirements' estimates of 22,000 and 10,000; see `signoff/pending`.
