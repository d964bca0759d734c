# bamberg-mxu

bamberg-mxu is the 8-bit float matrix-multiply slice of a training accelerator. Each
cycle it applies one rank-1 update to a 16x16 output tile (C += a·bᵀ) in 256
processing elements, and it drains finished tiles through a 128-bit result stream
while the next product runs. It is built in ASAP7 at 800 MHz as 16 instances of one
hardened tile (`mxu_tile`, 4x4 processing elements) under the top `bamberg_mxu`,
which holds the command sequencer, eight 256x64 SRAMs, the operand network, the
result gather and a node of the core's register ring. The outline is an L: a 3:2
rectangle less its northeast quarter.

![Routed top on the L outline](runs/bamberg_mxu_routed.png)

The design is **not signed off**. The tile (`mxu_tile`) is routed to GDS and its
full `signoff` run says SIGNOFF PASS. The top was built again with a denser M8 and M9
grid and an incremental routed ECO. Routing, LVS, DRC and static IR drop now pass. Its
last full `signoff` run (the fourth) leaves three checks open, each a row of
`signoff/pending`. Left are hold from the reset input at 3 endpoints at FF (-4.2 ps),
port register skew of 67.8 ps (at most 62.5) on three registers, and slew on 16 data
pins at SS. It also fails `levels`, because `make views` wrote the tile's GDS again after
the tile's sign-off run. The RTL is frozen at commit `605299c`.

## Targets and results

The tile's figures come from its build with the flow of commit `ac4f22e`, which gave the
same figures as its earlier sign-off run. The top's figures come from its build with the
flow of commit `700f9b3` and its third sign-off run, and from the ECO of commit `e9a57b6`
on the same routed database and the fourth sign-off run, as each row says. Flat timing
and the views ran on the third run's database only; the target check and scan shift ran
on both (`runs/2026-12-22-third-build.rst`). Each run is recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model, both rounding modes, both operand and drain orders | 10 of 10 bench runs pass at both levels | `signoff --only bench` |
| throughput | one 16x16xK product every K cycles, K = 16 to 256 | `cycles_per_k` 1.000 | workload run |
| coverage | 90% of lines and branches | 100%, 100% at both levels | tile sign-off; `make test` |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% (no survivor) | `runs/2026-12-21-mutants.rst` |
| tile sign-off | SIGNOFF PASS | **PASS**, 26 checks | `runs/2026-12-22-third-build.rst` |
| tile setup, routed | met at SS with 5% OCV | +78.5 ps at SS | same |
| tile hold, routed | met at SS and FF | +34.1 ps at SS, +14.8 ps at FF | `runs/2026-12-21-tile-scan-enable.rst` (the same figures again) |
| tile static IR drop | 1% of the 3% budget | 0.24% | same |
| tile DRC, LVS, routing, slew | clean | clean | same |
| tile utilization | 58% | 58.0% at the floorplan, 62.4% routed | `runs/2026-12-21-tile-route.rst`, top check |
| top sign-off | SIGNOFF PASS | **FAIL** (fourth run): levels; open: slack, clocks, electrical | `runs/2026-12-22-third-build.rst` |
| top setup, routed | met at SS with 5% OCV | met: +26.1 ps at SS, +218.8 ps at TT, +302.2 ps at FF (fourth run) | same |
| top hold, routed | met at SS and FF | +25.6 ps at SS, +15.1 ps at TT, -4.2 ps at FF at 3 `rst_n` endpoints (fourth run; third run -38.3 ps) | same |
| top pin slew, capacitance | at most 320 ps, Liberty's | 16 pins over at SS (worst 446 ps), none at TT and FF; one pin 23.2 fF against 23.04; every clock pin within it (fourth run) | same |
| top clock port skew, clock slew | at most 62.5 ps, 60 ps | 67.8 ps at SS (3 of 840 port registers); clock slew 59.8 ps at TT (fourth run) | same |
| top static IR drop | 2% of the 3% budget | met: VDD 1.22%, VSS 1.49% with the tiles' power counted (184.5 mW, third run); 1.49% in the fourth run, which left the tiles' power out | same |
| top detailed route, LVS, gate-level bench | clean, pass | clean, pass; gatesim 20 of 20 | same |
| top DRC | clean | clean (0 judged markers) in both runs | same |
| flat timing, 16 instances | operand and drain paths met | third run: all met at SS and FF; worst setup +514.4 ps, worst hold +9.4 ps at FF | same |
| flat timing, whole design | met | third run: setup +66.8 ps; hold -16.8 ps at SS, -35.3 ps at FF on a `rst_n` endpoint | same |
| scan shift, routed netlists | every chain shifts | 17 of 17 chains, both levels, third and fourth runs | same |
| SLVT share | at most 28% of all cells | 11.3% of the top's routed cells, 0% in the tile, 0.6% over all | `flow/scripts/check_top.py` |
| channels between tiles | at most 12 um | 10.0 um (20 channels) | `flow/scripts/check_top.py` |
| pin sides, macro orientation, notch, routing layers | as the requirements give | met on the routed top | `flow/scripts/check_top.py` |
| tile size | about 22,000 cells | 24,880 at synthesis, 26,726 routed | `runs/2026-12-21-trial-synthesis.rst` |
| top size | about 10,000 cells | 14,926 at synthesis (sign-off's count), 24,153 routed | `runs/2026-12-22-third-build.rst` |

## Using the repository

The test command, which CI runs from `.ci/run`:

    make -j3 test

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile's flow through placement with the floorplan, supply and scan check
(`flow/scripts/check_floorplan.py`), the top's floorplan on the placed tile's views with
its outline, pin, macro and channel check (`flow/scripts/check_top.py`), the four-state
reset simulation, the scan shift simulation of the placed tile, the top's synthesis, and
`signoff run --early` at both levels. It took 8.4 minutes on a clean clone with an
empty HOME at commit `79af350`.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs `signoff` in full on the tile and then the top, then the project's own checks |
| `make views` | writes the hand-off views of both levels into `build/views` (GDS, LEF, Liberty at SS, FF and TT, routed netlist, SPEF, SDC of both modes, checksums) |
| `make own-checks` | four-state reset check, tile and top floorplan checks, scan shift through every chain on the routed netlists, flat timing |
| `make flat-timing` | flat timing of both levels in sta from the sign-off runs' netlists and SPEFs, per-instance operand and drain slack |
| `make tile-final`, `make top-final` | the flows into `build/`; the top's routed ECO (`top-eco`) mends clock-net slew, data slew, hold and setup misses on the extracted wires and routes the changed nets again (`TOP_ECO=0` skips it) |
| `make cases` | regenerates the testbench data in `tests/cases/` from the model |

The flows judge their stages by the content of their inputs
(`flow/scripts/stage_stamps.py`, with each level's stage list in `flow/*/stages.txt`): a
stage whose scripts, settings or tile views changed loses its results and those of the
stages after it, and results whose inputs are unchanged are kept, whatever the files'
dates. `make views` completed in one go on the third top build; `make signoff` has not
yet, and its steps ran one by one for the figures above.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and sta, KLayout, Python 3.11 with
pytest, and `xvfb-run` (Debian's xvfb) for the layout pictures.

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

- The top's sign-off misses, each a row of `signoff/pending` with its figures:
  - Hold from `rst_n` at 3 endpoints at FF (-4.2 ps). In the third run it was -38.3 ps
    at 7 endpoints: that ECO judged hold against the SDC written before routing, whose
    input budgets count from a register chosen when the tree was built. The ECO now
    reads the SDC again on the extracted wires (commit `e9a57b6`).
  - Port register skew of 67.8 ps on `u_sram_0/enable_q` and two others. Their leaves hang
    far from their level-4 buffer.
  - Slew on 16 data pins at SS and one capacitance miss. Most are at long-wire buffers that
    the ECO's `repair_design` added on estimated wires, and at their loads.
  - `levels`: `make views` ran the tile's finishing stage again by the flow's date rules,
    although the tile's stage stamps were current. That rewrote the tile's GDS after the
    tile's sign-off run, so the top's fourth run found no tile run for it and left the
    tiles' power out of its power and IR figures. The cause in the date rules is not known
    yet. The tile's sign-off run, started again on the rewritten GDS, says SIGNOFF PASS;
    the top's sign-off has not run again since.
- Flat timing has not been run on the fourth run's database.
- The locked planned sizes (44,000 cells for the tile and 20,000 for the top) are
  twice the requirements' estimates of 22,000 and 10,000; see `signoff/pending`.
