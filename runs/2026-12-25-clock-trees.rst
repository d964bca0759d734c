Clock trees planned for power: tile signed off at 5.98 mW
=========================================================

Release 1.1 spent a quarter of the block's power in its clock trees, built with the flow's
defaults. The tile's tree had BUFx24 leaves and BUFx16f roots, and the top's tree was
BUFx24 from root to leaf. This record covers the tree experiments on both levels, judged
at the clock tree stage and at global route, the tile run that followed (one failed
sign-off, one pass), and the tile's new timing views. The top's run on the new tile is
recorded in the same folder once it has finished.

How the figures were taken
--------------------------

``flow/scripts/clock_report.tcl`` (``make tile-clock-report``) reports one stage at one
corner per session: tree cells by size, register levels, leaf nets, register clock
arrivals (gated and free registers apart), the worst clock slew, slack, hold cells and
power. A stage before the route uses the estimates that the flow used there. Power is
given either with the tool's default activity, in which every clock toggles each cycle
behind every gate, or with the workload's pin activity that a sign-off power run writes
(``activity/activity.tcl``). Power with the workload is the figure that the goals judge.

The experiments ran the tile's clock tree stage, and then its global route, from the
placed tile of commit ``bec2560`` in folders of their own, each with one setting changed.

Where the tile's tree power went
--------------------------------

With the stock settings (run v0) the tree builder took BUFx24 as the sink and
characterization buffer and BUFx16f as the root. Each of the 16 gated shadow nets got a
tree of its own, root and leaves all BUFx16f, for about 45 registers. At the clock tree
stage the stock tree had 141 BUFx24 and 101 BUFx16f, and the gated registers arrived
9.8 ps after the free ones at SS (14.9 ps at global route).

Tile experiments at the clock tree stage (TT power with default activity, arrivals at SS):

.. list-table::
   :header-rows: 1

   * - run
     - leaves, trunk, root
     - tree cells
     - clock power (mW)
     - spread (ps)
     - gated - free (ps)
     - clock slew (ps)
   * - v0
     - stock (BUFx24, BUFx24, BUFx16f)
     - 242
     - 3.095
     - 21.3
     - +9.8
     - 60.3
   * - v1
     - BUFx8 x16 in 20 um, BUFx8/12f, BUFx16f
     - 243
     - 1.775
     - 18.5
     - +7.2
     - 59.4
   * - v2
     - BUFx6f x12 in 15 um, BUFx6f/12f, BUFx12f
     - 291
     - 1.787
     - 39.8
     - +3.9
     - 59.4
   * - v3
     - BUFx8 x16 in 20 um, BUFx8/12f, BUFx8
     - 242
     - 1.559
     - 25.4
     - +11.3
     - 53.4
   * - v4
     - as v3 with a BUFx4 root
     - 242
     - 1.486
     - 24.2
     - -4.4
     - 90.2
   * - v5
     - as v3 with a BUFx12f root
     - 243
     - 1.689
     - 17.4
     - +5.0
     - 59.4

The root buffer also becomes the root and the leaves of every gated net's own tree, which
is why it moves power so much. v4's BUFx4 root broke the 60 ps slew figure, and v3 was
the cheapest tree that kept it. Its gated registers came 11.3 ps late, because each sat
behind the clock gate and two buffers against one leaf buffer for a free register. A
script after the tree (``flow/mxu_tile/clock_gates.tcl``) then removes each gated root
buffer, so that the gate drives its leaves, and sizes the gate for them. Variants on
v3's database (gated minus free at SS; slew at SS):

.. list-table::
   :header-rows: 1

   * - gate edit
     - gated - free (ps)
     - clock slew (ps)
   * - ICGx2, root buffer removed, gate one trunk level up
     - -6.8
     - 77.3
   * - ICGx4, root buffer removed, gate one trunk level up
     - -10.4
     - 77.3
   * - ICGx2, gate one trunk level up only
     - -1.2
     - 77.3
   * - ICGx2, root buffer removed
     - +3.6
     - 55.1
   * - ICGx3, root buffer removed
     - -0.8
     - 53.4
   * - ICGx4, root buffer removed
     - -2.2
     - 53.4

Moving a gate up the trunk loaded the trunk net past the slew figure. The flow now takes
v3 with ICGx3 and the root buffer removed. With the workload's activity (the sign-off
activity of v1's tree), the stock tree read 7.51 mW at the clock tree stage (clock group
2.66 mW) and the chosen one 6.13 mW (1.28 mW).

The tile run
------------

Commit ``a86cba2`` built the tile with that tree, a hold margin of 12 ps in place of 20,
and a power recovery after global route that keeps 40 ps of setup margin
(``flow/mxu_tile/post_grt.tcl``). The recovery resized about 1,000 cells and took the
flow's worst setup from 92.3 to 67.0 ps.

Its sign-off failed on slew:

::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 210 pins over; worst g_row[1].g_column[0].u_pe/_2139_/B 0.5712 ns (at most 0.32)

The recovery sizes drivers down without looking at slew. A slew repair now follows it in
the same step, and the tile was built again from global route (commit ``93b6dda``). That
tile's sign-off passed every check, and its figures were recorded (``--record``):

::

    figures: ... cell_area_um2=3252.7 wire_length_um=1.0477e+05 power_mw=5.9812 period_ns=1.25
             setup_slack_ns=0.06834 hold_slack_ns=0.008368 ...
    SIGNOFF PASS mxu_tile: 28 passed

.. list-table::
   :header-rows: 1

   * - tile, workload at TT
     - release 1.1
     - this run
   * - total
     - 7.45 mW
     - 5.98 mW
   * - clock tree
     - 2.61 mW (409 cells, 173 BUFx24)
     - 1.23 mW (306 cells, 233 BUFx8 and 13 BUFx12f)
   * - registers
     - 2.61 mW (2,824)
     - 2.62 mW (2,824)
   * - logic
     - 1.95 mW
     - 2.07 mW
   * - hold cells
     - 0.13 mW (2,437)
     - 0.06 mW (801)
   * - setup at SS
     - +78.5 ps
     - +68.3 ps
   * - hold at FF
     - +14.8 ps
     - +8.4 ps
   * - cell area
     - 3,462.7 um2
     - 3,252.7 um2

The split is ``scripts/power_split.py`` on ``power/instances.tsv`` of this run. The
clock tree counts the tree builder's buffers, its dummy loads and the clock gates. Logic
counts every other cell but registers and hold cells. The release 1.1 column is the split
that was read from that release's run.

.. image:: 2026-12-25-mxu_tile_routed.png
   :width: 50%

The routed tile of commit ``93b6dda`` (``make tile-pictures``).

The tile's tree at each stage (``make tile-clock-report``, workload activity at TT, arrivals
at SS):

.. list-table::
   :header-rows: 1

   * - stage
     - mean arrival (ps)
     - spread (ps)
     - gated - free (ps)
     - clock slew (ps)
     - clock power (mW)
     - hold cells
   * - clock tree
     - 203.3
     - 17.2
     - -0.8
     - 53.4
     - 1.28
     - 774
   * - global route
     - 165.1
     - 24.4
     - -9.7
     - 46.3
     - 1.13
     - 789
   * - routed, with the SPEF
     - 179.4
     - 18.0
     - +2.3
     - 44.2
     - 1.23
     - 789

The gated registers lead the rest by 9.7 ps at global route, where the stock tree had
them 14.9 ps late, and trail them by 2.3 ps once routed. The routed figures of setup
(+68.3 ps), hold (+8.4 ps at FF) and power (5.981 mW) equal sign-off's.
Sign-off's hold at FF of +8.4 ps follows the repair margin of 12 ps, as +14.8 ps followed
20 before. Flat timing at the top has not yet been run on this tile, so the 6 ps that it
took from hold inside a tile in release 1.1 is the figure that the margin rests on.

The tile's timing views
-----------------------

``scripts/tile_views.py`` times every tile port with the tile's netlist and SPEF, and with
the view in a one-instance wrapper, in the port context of the tile's SDC, with the top's
derates on the view. On the raw views, hold read optimistic at every output, by up to
30.7 ps at SS and 13.7 ps at FF. Two causes were found:

- ``write_timing_model`` counted the SDC's 5 fF output load into every entry of the
  output tables, on top of each entry's own load. ``drain_data[11]`` read 305.5 ps at 5 fF
  against 287.8 ps in the tile's own late path. The views are now written with no output
  load.
- The table holds the late path. Flat timing's early path also sees the kit's smaller
  minimum pin capacitances, so its clock tree is faster (159.9 against 168.5 ps before
  derates on that register).

The views are now shifted port by port so that no port reads hold optimistic at SS, TT
or FF, at an ideal clock edge or at 60 ps of clock slew. The top reads one view a corner,
so a clock-to-output arc cannot be right on both sides once flat late is more than 1.105
times flat early, which is so on all 72 output edges. Those arcs are made hold-safe, and
they read setup optimistic by up to 32.0 ps at SS, 23.6 ps at TT and 17.5 ps at FF. The
paths that tile outputs start at the top had +537 ps of flat setup in release 1.1. The
top's early derate of 0.90 on the views is gone. The routed ECO's extra 20 ps of hold on
paths from the tiles stays until ``make view-margin`` has measured the new views.

The top's tree
--------------

The top's experiments ran its clock tree stage and global route from the top placed on the
tile views of commit ``a86cba2``, with the cluster settings of release 1.1 (10 registers
within 30 um, a repeater every 50 um, tile clock pins clustered in twos within 20 um).
The tree builder takes the root buffer for the repeaters and the gated roots as well, so
the stock tree was BUFx24 throughout. Figures at global route (clock power at TT with
default activity, spread and clock slew at SS):

.. list-table::
   :header-rows: 1

   * - run
     - leaves, root and repeaters
     - tree cells
     - clock power (mW)
     - spread (ps)
     - clock slew (ps)
     - hold cells
   * - t0
     - stock (BUFx24)
     - 749
     - 5.19
     - 105.9
     - 129.8
     - 2,427
   * - t1
     - BUFx8, BUFx16f (characterised with BUFx12f and BUFx16f)
     - 756
     - 2.94
     - 122.8
     - 77.9
     - 1,899
   * - t2
     - BUFx12f, BUFx24
     - 750
     - 3.79
     - 79.7
     - 130.8
     - 2,381
   * - t3
     - BUFx8, BUFx16f (characterised with BUFx12f)
     - 756
     - 2.88
     - 124.5
     - 77.9
     - 1,596
   * - t4
     - BUFx8, BUFx12f
     - 769
     - 2.77
     - 111.6
     - 77.9
     - 1,552

The spread is mostly the gated branches' (the free registers spread over 36 ps in t4).
The slew figure here is the estimate on the longest tree nets before the routed ECO mends
clock slew. The flow takes t4. With the workload's activity (from a sign-off activity run
on the placed top), t0 read 11.74 mW for the top's own cells at global route and t4 9.27
mW.

The top run
-----------

The top was then built on the tile of commit ``93b6dda`` with the safe views and the top's
SDC without the 0.90 derate. Its first global route stopped after the slew repair:

::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
    [ERROR GRT-0116] Global routing finished with congestion.

Five gcells in the channels were one track over. The top's global route now reserves 22%
of each layer (``flow/bamberg_mxu/pre_grt.tcl``), and the stage passed. At global route
with the workload's activity, the top's own cells read 9.15 mW (clock tree 2.48 mW, 1,502
hold cells), and the routed ECO began from setup +30.7 ps and hold +0.4 ps, where it put
one delay cell on a path from a tile.

The detailed route ended with one violation, which 64 iterations did not clear:

::

    violation type: Metal Spacing
        srcs: inst:u_tile_15 net:u_gather/net7909
        bbox = (120.7800, 86.9540) - (120.7980, 86.9680) on Layer M3

The net runs from ``u_gather/place7910``, a buffer in the row 1.1 um below the bottom
edge of ``u_tile_15``, and its M3 wire comes within spacing of the tile's obstruction at
that edge. The routed ECO's incremental route left the same violation, so the ECO routed
every signal net again from its guides.

The ECO's full route left the same marker, and the trim and the finishing stage then ran.

A sign-off run of the top with every group but ``drc``, ``coverage``, ``mutants``,
``faults`` and ``record`` (``--only``, 26 groups) failed on one item:

::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 124.09 ps (at most 60), u_gather/gather_data[122]$_DFF_P_/CLK; 2 of 5151 pins over
    SIGNOFF FAIL bamberg_mxu (not signed off): 25 passed; failed: clocks

Its ``routing`` group passed, so sign-off's checker does not count the router's marker at
the tile's edge. The register ``u_gather/gather_data[122]`` hangs on a trunk net of the
register tree (``clknet_4_6_0_clk_regs``), which the slew repair at global route split with
two max-length buffers (``max_length8673`` and ``max_length8672``, BUFx16f). The register
sits 136 um (Manhattan) from the buffer that drives it. The routed ECO mends clock slew
(``flow/bamberg_mxu/clock_slew.tcl``) only where a tree net's buffer sinks see too much of
it, and a register on a trunk net is not among them. That is the next fault to mend.

.. list-table::
   :header-rows: 1

   * - top
     - release 1.1
     - this run
   * - block power on the workload at TT
     - 184.4 mW
     - 157.4 mW
   * - top's own cells
     - 14.8 mW
     - 11.36 mW (goal 12.6 mW, met)
   * - clock tree
     - 4.96 mW (695 BUFx24)
     - 2.85 mW (306 BUFx8, 426 BUFx12f and the clock gates)
   * - registers
     - 3.92 mW (5,151)
     - 3.94 mW (5,151)
   * - logic
     - 5.19 mW
     - 3.88 mW
   * - hold cells
     - 0.62 mW (2,719)
     - 0.69 mW (3,015)
   * - setup at SS
     - +16.6 ps
     - +29.9 ps
   * - hold at FF
     - +3.1 ps
     - +5.2 ps
   * - port skew at SS
     - 56.0 ps (of 62.5)
     - 53.7 ps
   * - clock slew
     - 54.5 ps at TT (of 60)
     - 124.1 ps at TT, failed
   * - static IR drop
     - 1.46%
     - 1.05%
   * - placed cells
     - 23,941
     - 21,574

The top's split is ``scripts/power_split.py`` on this run's ``power/instances.tsv``; its
hold cells are the cells named by the resizer's and the ECO's hold repairs.

Flat timing of both routed netlists (``make flat-timing``, ``--require-met``) met every
figure: the whole design +20.3 ps of setup at SS (+4.7 ps in release 1.1), hold +13.0 ps
at SS and +5.5 ps at FF (+3.1 ps), and per instance operand setup +639.7 ps, drain setup
+550.3 ps, operand hold +12.7 ps at FF. With the tile's hold margin at 12 ps, flat timing
keeps +5.5 ps of hold at FF over the whole design. The quick own checks (four-state
reset, floorplan checks of both levels, scan shift of the tile's 4 chains) passed.

``make view-margin`` on these netlists times every top register fed by a tile output with
the shifted views and flat:

::

    SS: 144 endpoints (96 found one way only); excess min -9.4, median -8.2, max -7.8; worst flat slack 60.5
    FF: 144 endpoints (96 found one way only); excess min -3.8, median -2.5, max -2.4; worst flat slack 23.4
    view_margin: PASS

No endpoint now reads more hold with the views than flat (release 1.1, with the 0.90
derate: up to 15.0 ps at SS and 6.7 ps at FF). The routed ECO's extra 20 ps of hold on
paths from the tiles is no longer called for by this measurement, and can go in the next
build.

The block's LEF
---------------

The LEF writer (``scripts/block_lef.py``) now opens the obstructions above the supply pins
of the top supply layer, so a chip grid can drop vias onto the M9 pins from the Pad layer,
and its check fails on such a pin covered from above. On an abstract written from this
run's routed top with ``write_abstract_lef -bloat_occupied_layers``, the LEF that release
1.1's writer makes fails the new check, and the new writer's LEF passes it:

::

    release 1.1's writer:  FAIL: ... supply pin shapes covered from above 72 of 72
        FAULT supply: supply pin VDD M9 (514.692 0.261 516.292 172.36) lies under obstruction Pad (0 0 520.08 173.36)
    new writer:            supply pin shapes reachable from above: 72 of 72
                           PASS

The abstract also gives the rails' M1 and M2 stubs at the die edge as supply pins. A first
version of the writer opened every layer above those too (358 shapes, 1,619 rectangles),
so both the writer and the check now take the top supply layer's shapes alone.

What was not run
----------------

- ``drc``, ``coverage``, ``mutants``, ``faults`` and ``record`` of the top's sign-off. The
  RTL and the bench are unchanged, and those groups passed at the tile.
- A release run from a clean checkout with an empty build folder, and ``make views``.
- Why the scan shift of the top (``make scan-shift-top``) failed. It traced the 17 chains
  through both routed netlists and stopped before shifting:

  ::

      scan_shift: chain 16: 192 flops, non-inverting
      scan_shift: FAIL, the chains hold 50334 flops but the netlist has 50335 scan flops

  The chain lengths come from the simulated shift, and they add up to one flop fewer than
  the netlist's scan flops. The tile's own shift passed with all 2,824 of its flops in
  its 4 chains. The shift runs on zero-delay cell models, where a flop whose clock passes
  through a different number of cells than its neighbour's can take the neighbour's new
  value and hide a stage (the script's own note). The register on the trunk net above,
  behind two max-length buffers, is such a flop; whether it is the hidden stage, or a flop
  is truly off the chains, was not traced.
