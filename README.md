# bamberg-mxu

bamberg-mxu is the 8-bit float matrix-multiply slice of a training accelerator. Each
cycle it applies one rank-1 update to a 16x16 output tile (C += a·bᵀ) in 256
processing elements, and it drains finished tiles through a 128-bit result stream
while the next product runs. It is built in ASAP7 at 800 MHz as 16 instances of one
hardened tile (`mxu_tile`, 4x4 processing elements) under the top `bamberg_mxu`,
which holds the command sequencer, eight 256x64 SRAMs, the operand network, the
result gather and a node of the core's register ring. The outline is an L: a 3:2
rectangle less its northeast quarter.

![The routed top on its L outline, the tiles as abstracts and the notch in the
northeast](runs/bamberg_mxu_routed_small.png)

## Toward release 1.2

Release 1.2 plans both clock trees for power and mends the ring node's seed transfer and
core reset status around `rst_n`. It is not released yet: `make release` has not run on it,
so release 1.1 below is the current release and its figures are the ones in the targets
table. Both levels of the 1.2 design say **SIGNOFF PASS**, from a build of commit `b5451ce`
that started with an empty build folder (`runs/2026-12-25-top-signoff-1.2.rst`); the
figures in this section come from that build.

Changed since release 1.1:

- The ring node no longer completes a seed transfer while the core is in reset. A
  SEED_CTRL write whose request reaches the core during `rst_n` stays pending with
  STATUS[1] high and loads its tile after release. The core side holds its reset level
  12 `clk` cycles past `rst_n`, and the ring side keeps a seen core reset until a STATUS
  read has returned it, so that a controller learns of every core reset of 4 cycles or
  more (design review C4 and C5, bench runs `seed_in_reset` and `reset_status`,
  `runs/2026-12-25-seed-reset-status.rst`). The top's RTL changed for this and was laid
  out again; the tile's RTL did not change.
- The tile's tree has BUFx8 leaves for up to 16 registers within 20 um, a BUFx8 and
  BUFx12f trunk and a BUFx8 root, and each clock gate (ICGx3) drives its leaves itself.
  The top's tree has BUFx8 leaves and a BUFx12f root, repeaters and gated roots, in place
  of an all-BUFx24 tree (`runs/2026-12-25-clock-trees.rst`).
- The routed ECO gives a register whose clock pin breaks the clock slew limit a leaf
  buffer of its own, wherever its net lies in the tree. The previous top build failed on
  one such register behind two max-length buffers; in this build none needed it.
- The tile's timing views are written with no output load and shifted port by port against
  flat timing of the tile (`scripts/tile_views.py`), so no port reads hold optimistic at
  SS, TT or FF, and the top's early derate of 0.90 on the views is gone.
- The block's LEF leaves its M9 supply pins open from the layer above, and the LEF check
  fails on a supply pin covered from above.
- The scan shift simulation gives the flops' and latches' models a clock-to-output delay
  of 50 ps, because a flop clocked through more zero-delay tree buffers than its chain
  neighbour could take the neighbour's new value and hide a stage. With the zero-delay
  models the scan shift of this build finds chain 1 one flop short (50,339 of 50,340), as
  the earlier build's did; with the delay it finds every flop.
- Both power goals stand in the sign-off configurations. The interface and specification
  now give when STATUS[1] rises and falls, when the seed request rises, when a command
  leaves the queue and when a fill's first write launches.

| figure | release 1.1 | release 1.2 build |
|---|---|---|
| tile power on the workload at TT | 7.45 mW | 5.98 mW (goal 6.3 mW) |
| top's own cells, workload at TT | 14.8 mW | 11.37 mW (goal 12.6 mW) |
| block power with the tiles and SRAMs | 184.4 mW | 157.4 mW |
| tile setup at SS, hold at FF | +78.5 ps, +14.8 ps | +68.3 ps, +8.4 ps |
| top setup at SS, hold at FF | +16.6 ps, +3.1 ps | +28.9 ps, +4.8 ps |
| top port skew at SS, clock slew at TT | 56.0 ps, 54.5 ps | 53.3 ps, 49.1 ps |
| top static IR drop (VDD, VSS) | 1.20%, 1.46% | 1.16%, 1.03% |
| flat timing, whole design: setup at SS, hold at FF | +4.7 ps, +3.1 ps | +6.8 ps, +5.3 ps |
| scan flops, chains | 50,335 in 17 chains | 50,340 in 17 chains, all found by the scan shift |

Own checks on this build: the four-state reset check, both floorplan checks, the scan shift
through all 17 chains of the routed top and all 4 of the tile, flat timing with every figure
met, and `make view-margin`. `make views` wrote the hand-off views of this build with their
checks passing (no block view port optimistic, LEF check, 80 of 80 SDC groups equal), and
`runs/handoff/` holds copies of its reports; the integration notes give this build's
figures. Still to do for release 1.2: `make release` from a clean checkout.

## Release 1.1

This is release 1.1 of bamberg-mxu, built from commit `24e5771`. Its layout is release
1.0's, and only the hand-off views, their reports and the scripts that write them
changed. `make release` ran once from a clean checkout of that commit in 1:57 h
(`runs/2026-12-24-release-1.1.rst`): `signoff run --release` says **SIGNOFF PASS** on the
tile (`mxu_tile`) and on the top (`bamberg_mxu`), every own check passed, and `make views`
wrote the hand-off views with their checks passing. The build folder held the flow's
stages from a clean build of commit `6917263`, whose flow inputs are the release commit's,
so the stage stamps kept every stage to GDS and the run made sign-off, the own checks and
the views again. Its netlists, SPEFs and GDS equal release 1.0's (the GDS and SPEF once
their dates are set aside). The figures in this README come from that run.

Changed since release 1.0:

- The block's Liberty views no longer read optimistic. Each mode (`func`, `shift`) has a
  late view for setup and an early view for hold at SS, TT and FF, made from
  `write_timing_model`'s model by adding each port's measured excess over flat timing to
  its arcs. `make block-margin` finds no port with more slack than flat timing in either
  mode at any corner (worst excess -0.1 ps; it failed on the 1.0 views with 2,753 port
  paths optimistic, by up to 88.9 ps).
- The block's LEF covers the L only, leaves the notch free on every layer and clears each
  pin on its own layer out to its edge, so the result pins are reached from the notch. A
  check reads the LEF (it failed on the 1.0 LEF on all 131 result pins).
- The Liberty views give the block's footprint, the L's 135,241.6 um², as its area.
- The hand-off SDCs stand alone: standard SDC with each port budget's reference register,
  one file for each level, mode and corner. They time both levels at SS and FF in both
  modes exactly as the project's SDCs do.
- The GDS and SPEF copies carry no build date, so `SHA256SUMS` identifies the layout, and
  the reports name files relative to the checkout or the build folder.

Closed:

- function and throughput against the model, coverage and mutants, and the design
  review's faults, each caught by the run that the review names;
- sign-off of both levels in both modes at every corner on the frozen outline, with the
  levels check at the top, and flat timing of both routed netlists together;
- the hand-off: GDS, LEF, Liberty at SS, TT and FF, routed netlists, SPEF and stand-alone
  SDCs for each level, the per-instance slack report, the clock insertion delay, the
  result-pin order and the scan chains (copies of the reports in `runs/handoff/`); the
  block's early and late views of both modes read no port optimistic against flat
  timing, its LEF leaves the notch free, and its SDCs time as the project's
  (`doc/integration.rst`).

Open (see Open items): margins that pass with little room (hold at FF +3.1 ps, port skew
56.0 of 62.5 ps, clock slew 54.5 of 60 ps); the block's views are measured in one context
of drive and load; the SRAMs' timing and power are estimates; the routed ECO judges its
changes before their route; the router can cut a wire inside a pin.

Release 1.0 (`runs/2026-12-24-release-1.0.rst`, commit `5ee83cb`) has the same layout.

The layout closed (thirteenth run) after a routed ECO that moves the clocks of port
registers near the skew limit and mends slew and hold, with extra hold on paths from the
tiles, and a threshold trim that reads the ECO's routed wires and mends what they show by
swapping cells' threshold flavours (`runs/2026-12-23-threshold-trim.rst`). The top's
constraints derate the early delays of the tile's view by 0.90, so that its hold check on
paths from the tiles stays within the ECO's margin of flat timing (`make view-margin`
passes). The RTL is frozen at commit `605299c`.

## Targets and results

The figures come from the release run of release 1.1: `make release` from a clean checkout
of commit `24e5771` (`signoff run --release` at both levels with the design review's faults
and the frozen outline goals, the own checks, `make views`; `runs/2026-12-24-release-1.1.rst`).
Every figure that `signoff` reports equals release 1.0's and the fifteenth sign-off run's,
and the layouts are the same as theirs. A row that names an earlier run gives a figure
that the release run did not measure.

| target | specification | measured | run |
|---|---|---|---|
| function | bit-exact against the model, both rounding modes, both operand and drain orders | 10 of 10 bench runs pass at both levels | `runs/2026-12-24-release-1.1.rst` (`bench`) |
| throughput | one 16x16xK product every K cycles, K = 16 to 256 | `cycles_per_k` 1.000 | `runs/2026-12-24-release-1.1.rst` (workload run) |
| coverage | 90% of lines and branches | 100%, 100% at both levels | `runs/2026-12-24-release-1.1.rst` (`coverage`) |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% (no survivor) | `runs/2026-12-24-release-1.1.rst` (`mutants`); survivors in `runs/2026-12-21-mutants.rst` |
| design review faults | each RTL fault caught by the run that the review names | 11 of 11 (3 at the tile, 8 at the top) | `runs/2026-12-24-release-1.1.rst` (`faults`); `doc/design_review.rst` |
| tile sign-off | SIGNOFF PASS | **PASS** with `--release`, 29 checks, the outline goal and the lock included | `runs/2026-12-24-release-1.1.rst` |
| tile setup, routed | met at SS with 5% OCV | +78.5 ps at SS | same |
| tile hold, routed | met at SS and FF | +34.1 ps at SS, +14.8 ps at FF | same |
| tile static IR drop | 1% of the 3% budget | 0.24% | same |
| tile DRC, LVS, routing, slew | clean | clean | same |
| tile utilization | 58% | 58.0% at the floorplan, 62.4% routed (fill, tap and decap cells not counted) | `runs/2026-12-21-tile-route.rst`; top check in `runs/2026-12-24-release-1.1.rst` |
| top sign-off | SIGNOFF PASS | **PASS** with `--release`, 31 checks, the outline goal, the lock and the levels check included | `runs/2026-12-24-release-1.1.rst` |
| top setup, routed | met at SS with 5% OCV | met: +16.6 ps at SS, +218.3 ps at TT, +299.1 ps at FF | same |
| top hold, routed | met at SS and FF | met: +22.7 ps at SS, +11.0 ps at TT, +3.1 ps at FF | same |
| top pin slew, capacitance | at most 320 ps, Liberty's | met: worst 291.8 ps at SS, 11.7 fF | same |
| top clock port skew, clock slew | at most 62.5 ps, 60 ps | met: 56.0 ps at SS, 53.8 at TT, 55.0 at FF; clock slew 54.5 ps at TT | same |
| top static IR drop | 2% of the 3% budget | met: VDD 1.20%, VSS 1.46% with the tiles' power counted (184.4 mW) | same |
| top detailed route, LVS, gate-level bench | clean, pass | clean, pass; gatesim 20 of 20 | same |
| top DRC | clean | clean (0 judged markers) | same |
| flat timing, 16 instances | operand and drain paths met | met at SS and FF; worst setup +537.2 ps, worst hold +20.1 ps at FF | same |
| flat timing, whole design | met | met: setup +4.7 ps, hold +25.0 ps at SS and +3.1 ps at FF | same |
| tile view against flat timing | hold excess within the ECO's 20 ps | 15.0 ps at SS, 6.7 ps at FF (`make view-margin`) | `runs/2026-12-24-release-1.0.rst` |
| block views against flat timing | no port optimistic in setup at SS and hold at SS and FF (0.0 ps at 0.1 ps) | worst excess -0.1 ps at SS, TT and FF in setup and hold, in both modes; worst and median pessimism 0.1 ps (raw models: up to 88.9 ps in `func`, 1,341.7 ps in `shift`) | `runs/2026-12-24-release-1.1.rst` (`make block-margin`) |
| hand-off LEF | notch free, no pin under an obstruction, result pins reachable from the notch | met: notch free on 16 layers, 855 pin shapes clear, 131 of 131 result pins reachable | `runs/2026-12-24-release-1.1.rst` |
| hand-off SDCs | stand alone and time as the project's SDCs | 80 of 80 groups equal within 0.01 ps (both levels, both modes, SS and FF) | `runs/2026-12-24-release-1.1.rst` |
| scan shift, routed netlists | every chain shifts | 17 of 17 chains on the top's signed-off netlists, 4 of 4 on the tile's | `runs/2026-12-24-release-1.1.rst` |
| SLVT share | at most 28% of all cells | 0% in the tile, 0.6% over all (2,749 of 451,557 cells) | `runs/2026-12-24-release-1.1.rst` (`flow/scripts/check_top.py`) |
| channels between tiles | at most 12 um | 10.0 um (20 channels) | `runs/2026-12-24-release-1.1.rst` (`flow/scripts/check_top.py`) |
| pin sides, macro orientation, notch, routing layers | as the requirements give | met on the routed top | `runs/2026-12-24-release-1.1.rst` (`flow/scripts/check_top.py`) |
| outline | at most 180,400 um² at the top, 5,900 um² at the tile (frozen outline) | 520.08 x 346.72 um (180,322 um²), tile 76.68 um square (5,880 um²) | `runs/2026-12-24-release-1.1.rst` (`goals`) |
| tile size | about 22,000 cells | 24,880 at synthesis, 26,726 routed | `runs/2026-12-24-release-1.1.rst` |
| top size | about 10,000 cells | 14,926 at synthesis (sign-off's count), 23,941 routed (fill, tap and decap cells not counted) | `runs/2026-12-24-release-1.1.rst` |

## Using the repository

The test command, which CI runs from `.ci/run`:

    make -j3 test

It runs the model's tests, the hand-off scripts' tests on handmade cases (`tests/`),
`signoff run --only lock,design,bench,coverage,mutants,faults` at both levels, the tile's
flow through placement with the floorplan, supply and scan check
(`flow/scripts/check_floorplan.py`), the top's floorplan on the placed tile's views with
its outline, pin, macro and channel check (`flow/scripts/check_top.py`), the four-state
reset simulation, the scan shift simulation of the placed tile, the top's synthesis, and
`signoff run --early` at both levels. It took 10.6 minutes (635 s) on a clean clone of
the release commit `24e5771` with an empty HOME, while the release run's sign-off ran
beside it.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs `signoff` in full on the tile and then the top, then the project's own checks |
| `make release` | `make signoff` with `signoff run --release` at both levels (nothing may be open, and the figures are compared with `runs/signoff.csv`), then `make views` |
| `make views` | writes the hand-off views of both levels into `build/views` (GDS and SPEF without build dates, the block's LEF with the L in its obstructions, early and late Liberty views of both modes at SS, TT and FF, routed netlists, stand-alone SDCs for each mode and corner, checksums) and the block's reports: per-instance slack and clock insertion delay, the views' margin against flat timing, the SDC comparison, the result-pin order and the scan chains; it reads the sign-off runs, so `make signoff` comes first |
| `make block-margin` | the block's port paths timed with its Liberty views and flat at SS, TT and FF, in one mode (`BLOCK_MARGIN_MODE=func` or `shift`); fails when a port reads more slack with the views than flat |
| `make block-views` | the block's early and late Liberty views of both modes, made from `write_timing_model`'s models and the measured excess of each port (`scripts/block_views.py`) |
| `make block-lef`, `make block-lef-check` | the block's hand-off LEF with the notch free and the pins cleared, and its check |
| `make handoff-sdc`, `make sdc-check` | the stand-alone SDCs as sign-off resolves them, and their timing against the project's SDCs at SS and FF in both modes |
| `make result-pins`, `make scan-chains` | the result-pin order read from the routed database, and the 17 chains traced through the stitched netlists |
| `make own-checks` | four-state reset check, tile and top floorplan checks, scan shift through every chain on the routed netlists, flat timing |
| `make flat-timing` | flat timing of both levels in sta from the sign-off runs' netlists and SPEFs at SS, TT and FF, per-instance operand and drain slack, clock insertion delay of `clk` and `ring_clk` |
| `make view-margin` | hold of every top register fed by a tile, timed with the tile's views and flat at SS and FF, against the ECO's 20 ps margin |
| `make tile-final`, `make top-final` | the flows into `build/`; the top's routed ECO (`top-eco`) mends clock-net slew, port register skew, data slew, hold (with more margin on paths from the tiles) and setup misses on the extracted wires and routes the changed nets again in one session, together with any net whose wire the router cut inside a pin (`flow/bamberg_mxu/split_pins.tcl`); the threshold trim (`top-trim`) then reads the routed ECO's own extraction and mends port skew, hold and setup by threshold swaps, which change no wire (`TOP_ECO=0` skips both) |
| `make cases` | regenerates the testbench data in `tests/cases/` from the model |

The flows judge their stages by the content of their inputs
(`flow/scripts/stage_stamps.py`, with each level's stage list in `flow/*/stages.txt`): a
stage whose scripts, settings or tile views changed loses its results and those of the
stages after it, and results whose inputs are unchanged are kept, whatever the files'
dates. A stage that its stamps record as current is not handed to ORFS at all, whose own
date rules once ran the tile's finishing stage again and rewrote its signed-off GDS.
Release 1.0's `make release` ran in one go from a clean checkout of commit `5ee83cb` with
an empty build folder (4:01 h, `runs/2026-12-24-release-1.0.rst`), and its netlists, SPEFs
and GDS (dates aside) were byte for byte those of the fifteenth run's build on the same
machine. In release 1.1's run the stamps kept every stage of a clean build of `6917263`,
whose flow inputs are those of `24e5771`, and the layouts were again release 1.0's. An
earlier clean `make signoff` at commit `e700e17`, on another machine, gave every recorded
figure of the thirteenth run again (`runs/2026-12-23-clean-signoff-trim-flow.rst`).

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

- In the release 1.2 build, hold at FF has +4.8 ps in sign-off (into `u_tile_15/op_x[3]`)
  and +5.3 ps in flat timing, port skew has 9.2 ps of room and clock slew 10.9 ps. The
  routed ECO still gives paths from the tiles 20 ps of extra hold margin
  (`flow/bamberg_mxu/tile_hold.tcl`), although `make view-margin` on this build reads no
  endpoint optimistic with the shifted tile views (worst excess -6.2 ps at SS, -2.3 ps at
  FF). Lowering it would save hold cells and needs another top build and sign-off, so it
  was left as it is.
- In release 1.1, hold at FF passes with little room: +3.1 ps in sign-off and in flat timing, at the
  scan input of `u_gather/gather_data[1]`, just over the threshold trim's 3 ps margin.
  Port skew has 6.5 ps of room, clock slew 5.5 ps. Flat setup of the whole
  design is +4.7 ps at SS, since flat timing counts the port budgets from the mean of
  every register, the tiles' included.
- The routed ECO judges its own changes before their route. The ECO's own reading differed
  from the routed wires' by up to 16 ps on the tenth build's port skew, and by 9 ps on its
  hold (`runs/2026-12-23-threshold-trim.rst`). The threshold trim mends what swaps can mend
  on the routed wires. A larger miss would show only in sign-off, and would need another
  repair and route.
- The detailed router cuts wires at its window edges and can leave such a cut inside a pin,
  which stops a later incremental route with DRT-1231. The ECO's route finds these cuts
  first and routes their nets from their guides (five in the router's database); the router
  made two of them again, and the finished database holds them
  (`runs/2026-12-24-eco-route-cuts.rst`). A cut that the router makes and meets within one
  route would still stop it, which has not been seen.
- The block's Liberty views are measured in one context: each input driven by BUFx4 from
  a register on its clock, each output captured by a register with the SDC's load, with
  the block's derates acting on the views' arcs. Other drives and loads use the tables'
  load dependence from `write_timing_model`, unmeasured. In shift mode the scan enable's
  arcs to `ring_clk` are not measured, and the generator moves them only towards
  pessimism. One pass of the generator left three result outputs at +0.1 to +0.2 ps of
  hold at FF, whose view slack moved by 14.6 ps for a shift of 14.9 ps. The cause was
  not found, and a second pass takes it out. The LEF's Pad-layer obstruction is not cut
  over the M9 supply pins.
- The SRAMs' timing comes from a typical-only view derated by 10% at every corner, and
  their power from the view's internal power plus 4 mW each: slack on the paths into and
  out of the SRAMs, the block's power and the static IR drop are estimates until the
  macro has views at SS and FF and a full power model.
- `signoff`'s LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, since the kit has no LVS deck, and the kit has no antenna rules; both are
  `signoff`'s own notes.
