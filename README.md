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
floorplans at 1.25 ns. The tile is routed to GDS and has had one full `signoff`
run, which failed only on the slew of its unbuffered `scan_en`. The top's clock
tree, routing and sign-off are the next work.

## Targets and results

The tile's routed figures come from its build at commit `cb926f9` and its sign-off
run at `eb18ae1`, the top's placement figures from commit `6b40ddf`, and the bench
and mutant figures from `eb18ae1`. Each run is recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model, both rounding modes, both operand and drain orders | 10 of 10 bench runs pass at both levels | `signoff --only bench` |
| throughput | one 16x16xK product every K cycles, K = 16 to 256 | `cycles_per_k` 1.000 | workload run |
| coverage (tile) | 90% of lines and branches | 100%, 100% | `runs/2026-12-21-tile-signoff.rst` |
| mutants | 26 of 30, 14 of 20 in control | no survivor at either level | `runs/2026-12-21-mutants.rst` |
| tile setup, routed | met at SS with 5% OCV | +73.6 ps at SS | `runs/2026-12-21-tile-signoff.rst` |
| tile hold, routed | met at SS and FF | +34.9 ps at SS, +12.6 ps at FF | `runs/2026-12-21-tile-signoff.rst` |
| tile static IR drop | 1% of the 3% budget | 0.24% | `runs/2026-12-21-tile-signoff.rst` |
| tile DRC, LVS, routing | clean | clean | `runs/2026-12-21-tile-signoff.rst` |
| tile slew | Liberty limits | **missed**: `scan_en` unbuffered, 82.6 ns on 2,840 SE pins | `signoff/pending` |
| top setup at SS, placed | WNS >= -62 ps at this stage | +108.5 ps (+6.6 ps with the tile clock pins modelled early) | `runs/2026-12-21-top-placement.rst` |
| top routed timing, IR drop, DRC, LVS | met | not run yet | |
| flat timing over 16 instances | met | not run yet | |
| SLVT share | at most 28% | 0% in the tile | `runs/2026-12-21-tile-placement.rst` |
| tile utilization | 58% | 58.0% at the floorplan, 62.5% routed | `runs/2026-12-21-tile-route.rst` |
| tile size | about 22,000 cells | 24,880 at synthesis, 26,726 routed | `runs/2026-12-21-trial-synthesis.rst` |
| top size | about 10,000 cells | 19,512 at synthesis | `runs/2026-12-21-trial-synthesis.rst` |

## Using the repository

The test command, which CI runs from `.ci/run`:

    make -j3 test

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at both
levels, the tile's flow through placement with the floorplan, supply and scan check
(`flow/scripts/check_floorplan.py`), the four-state reset simulation, the scan
shift simulation of the placed tile, the top's synthesis, and `signoff run --early`
at both levels. It took 10 to 13 minutes on a clean clone. Other targets: `make cases` regenerates the testbench data in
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

- The tile's `scan_en` buffer tree and a new route of the tile.
- The top's clock tree (aimed at the tile's mean insertion delay), routing, GDS
  and its full `signoff` run.
- Flat timing across the 16 tile instances, the scan shift simulation on the
  routed netlists, and the remaining target checks (SLVT share, channel widths,
  skew and insertion delay at the top).
- RTL freeze, coverage in CI, and the hand-off views target (`make views`).
- The locked planned sizes (44,000 cells for the tile and 20,000 for the top) are
  twice the requirements' estimates of 22,000 and 10,000; see `signoff/pending`.
