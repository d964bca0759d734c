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

The design is **not signed off**. Both levels are placed on their designed
floorplans at 1.25 ns, and the tile has been routed once; the top's clock tree and
routing and the full `signoff` runs are the next work.

## Targets and results

Figures come from commit `COMMIT` unless the row names another run; each run is
recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model, both rounding modes, both operand and drain orders | 10 of 10 bench runs pass at both levels | `signoff --only bench` |
| throughput | one 16x16xK product every K cycles, K = 16 to 256 | `cycles_per_k` 1.000 | workload run |
| mutants | 26 of 30, 14 of 20 in control | passed at both levels | `runs/2026-12-21-mutants.rst` |
| tile setup at SS, placed | WNS >= -62 ps at this stage | +131 ps | `runs/2026-12-21-tile-placement.rst` |
| top setup at SS, placed | WNS >= -62 ps at this stage | +108.5 ps (+6.6 ps with the tile clock pins modelled early) | `runs/2026-12-21-top-placement.rst` |
| SLVT share | at most 28% | 0% (tile) | `runs/2026-12-21-tile-placement.rst` |
| tile utilization | 58% | 58.0% floorplan, 56.4% placed | `runs/2026-12-21-tile-placement.rst` |
| tile size | about 22,000 cells | 24,880 cells at synthesis | `runs/2026-12-21-trial-synthesis.rst` |
| top size | about 10,000 cells | 19,512 cells at synthesis | `runs/2026-12-21-trial-synthesis.rst` |
| setup and hold, SS and FF, routed | met with 5% OCV | not run yet | |
| static IR drop | 3% per rail (1% tile, 2% top) | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Using the repository

The test command, which CI runs from `.ci/run`:

    make -j3 test

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at both
levels, the tile's flow through placement with the floorplan and scan check
(`flow/scripts/check_floorplan.py`), the top's synthesis, and `signoff run --early`
at both levels. Other targets: `make cases` regenerates the testbench data in
`tests/cases/` from the model, `make tile-place` and `make top-place` run the flows
into `build/`.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and Python 3.11 with pytest.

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

- Clock trees, routing, GDS and the full `signoff` runs at both levels.
- Flat timing across the 16 tile instances, the scan shift simulation, the
  four-state reset simulation and the remaining target checks.
- The locked planned sizes (44,000 cells for the tile and 20,000 for the top) are
  twice the requirements' estimates of 22,000 and 10,000; see `signoff/pending`.
