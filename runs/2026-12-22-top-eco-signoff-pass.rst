Routed ECO for port skew, hold and slew; the top's SIGNOFF PASS
================================================================

The top's routed database of the third build (flow of commit ``700f9b3``, detailed route
on twelve threads) was kept. Only the ECO stage and the finishing stage ran again, each
time from the router's filled database, so every figure below compares ECOs on the same
placement and route. The tile was not built again: its sign-off run on its current GDS
(``signoff run signoff/mxu_tile.toml -j 10``, after the fourth top run) says **SIGNOFF
PASS**, with the figures of its earlier runs.

Stage dates
-----------

The fourth top run failed ``levels`` because ``make views`` ran the tile's finishing stage
again through ORFS, whose date rules found a target older than a prerequisite although the
stage stamps were current. The merge log of that stage run shows that only the GDS merge
ran again. Which prerequisite was newer was not found. Commit ``c52e824`` stops handing a
stage to ORFS at all when its stamps are current, at both levels (``TILE_STAGE`` and
``TOP_STAGE`` in ``flow/mxu_tile.mk`` and ``flow/bamberg_mxu.mk``). ``make tile-final
top-final`` then printed that both stages were current and ran no flow step, and ``make
views`` at the end of this record left the tile's GDS as it was.

Causes found on the fourth run's database
-----------------------------------------

Read with ``6_final.spef`` in OpenROAD, slow and fast corners loaded:

- Slew. The twelve long-wire buffers that the ECO's ``repair_design`` had added
  (``wire14374`` to ``wire14383`` and others) were ``HB1xp67`` delay cells: the ECO had
  freed the HB cells for hold repair before ``repair_design`` ran. They drove 80 to 100 um
  wires. A thirteenth miss was ``hold14522``, an ``HB4xp67`` from the ECO's hold repair
  that drove a scan input 78 um away (384 ps at SS).
- Port skew. Port register arrivals against the registers' mean, computed the way the
  SDC's port budgets count them, gave 67.8 ps at SS on ``u_sram_0/enable_q``, the figure of
  the sign-off run. 840 port registers were found, the same number as sign-off's. The
  late ones hang on leaves far from their level-4 buffer: ``clkbuf_leaf_200``, which
  clocks ``u_sram_0/enable_q``, takes 83 ps at SS, where ``clkbuf_leaf_111`` takes 33.
- Hold from ``rst_n``. The three misses were at ``u_network/op_valid[6]`` and its
  neighbours, on ``clkbuf_leaf_118``, clocked 108 ps after the reference register at FF.
  The ECO had judged them at -1.9 ps, against sign-off's -4.2. The ECO's session loads
  two corners, and ``at_mean_arrival`` then takes the register nearest the mean at both.
  Sign-off takes one register for each corner.

ECO changes
-----------

- ``port_skew.tcl`` (commit ``68c66e3``). Each leaf buffer of port registers more than
  7.5 ps inside the limit (5% of the period) takes an SLVT twin if they are late, or an
  RVT twin if they are early. If the leaf has already been swapped, the buffer that drives
  it is swapped instead. On the fourth run's database this moved the worst port register
  from +67.8 to +56.1 ps in the ECO's timing.
- The HB cells stay barred during ``repair_design`` and are freed only for hold repair.
- ``far_loads.tcl`` (commit ``cd35772``). Each delay cell that the ECO adds gets a
  ``BUFx4`` beside it for any load more than 40 um away. Hold repair sees no parasitics
  on the nets it creates (EST-0027), so it can hang a far load on a delay cell. A
  ``repair_design`` run after hold repair found nothing to mend on such nets.
- ``insert_hold_cells`` takes a 5 ps hold margin in the ECO. It places a delay cell in
  front of an endpoint only where that endpoint has 150 ps of setup to spare.
  ``repair_timing`` still mends hold with no margin (see the first try below).
- The threshold swaps for setup now aim at 10 ps. None was needed in these runs.

ECO runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - in the ECO's own timing after routing
     - sign-off
   * - first try (``68c66e3`` as first written, hold margin 5 ps in ``repair_timing``)
     - 9 buffer swaps (port skew 68.8 to 56.9 ps); 250 hold buffers; 554 nets changed
     - setup **-51.1 ps**, hold +4.6 ps, 4 slew misses
     - not run
   * - second (``68c66e3``)
     - the same swaps; 192 hold buffers for 227 endpoints; 90 delay cells with 5 ps;
       584 nets changed
     - setup +25.3 ps, hold +2.9 ps, 3 slew misses
     - fifth run: everything passes except slew at 3 pins at SS (341 ps on
       ``u_load/g_slot[0].last`` SI behind ``hold14480``)
   * - third (``cd35772``)
     - the same, and 7 buffers for far loads of new delay cells; 591 nets changed
     - setup +24.6 ps, hold +4.3 ps, no slew or capacitance miss
     - sixth and seventh runs: see below

In the first try, hold repair put an ``HB4xp67`` on the reset input's net ahead of the
network's reset logic. Once routed it took 155 ps at SS, and 17 paths from ``rst_n``
missed setup by up to 46.9 ps, although the ECO had judged setup at 1.3 ps before
routing.

In each run the changed nets were routed again incrementally with 0 violations left. No full
route was needed. The script found no wire left to remove on the changed nets after
``global_route -end_incremental``. The third run's ECO took 39 minutes, 36 of them in
detailed route, while a sign-off run shared the machine.

Sign-off runs
-------------

``signoff run signoff/bamberg_mxu.toml -j 14 --record`` (fifth run: ``-j 12``). The sixth
run found nothing under the ``signoff/pending`` rows for slack, clocks, electrical and
levels. Those rows were removed (commit ``186fd6a``), and the seventh run, on the same
database, says::

    SIGNOFF PASS bamberg_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the sixth and seventh runs (equal):

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup
     - +28.5 ps at SS (``rst_n`` to ``u_gather/res_last``), +220.0 ps at TT, +301.9 ps at FF
   * - hold
     - +25.6 ps at SS, +14.6 ps at TT, **+1.2 ps** at FF (``rst_n`` to
       ``u_network/op_valid[1]``)
   * - port register skew
     - 59.0 ps at SS (``u_sram_1/enable_q``), 52.6 at TT, 55.3 at FF (at most 62.5);
       ``ring_clk`` 8.0 ps (at most 250)
   * - clock slew
     - **59.997 ps** at TT (at most 60), ``u_network/activation_e2[14]``
   * - data slew, capacitance
     - worst 317.8 ps at SS (at most 320), 19.4 fF (at most 23.04)
   * - static IR drop
     - VDD 1.29%, VSS 1.56% (10.9 mV) at ``clkbuf_4_2_0_clk_regs``, tiles' power counted
   * - power
     - 184.6 mW at TT on the workload
   * - routing, LVS, DRC
     - 0 violations, 0 opens, 0 shorts, 0 judged DRC markers (371 windows drawn)
   * - size
     - 24,228 placed cells, 473,490 um of wire
   * - levels
     - the tile's run says PASS on the GDS that the top read

The run took 20 minutes on fourteen jobs, 20 of them in DRC, which ran beside the others.

Hold at FF, clock slew at TT and data slew at SS pass with little room. In the ECO's own
timing ``u_network/op_valid[1]`` had +4.9 ps of hold, and sign-off gives +1.2 ps. That
difference of 3.7 ps is the reference register that the ECO's two-corner session takes,
as described above.

Other checks on this database
-----------------------------

- ``make top-check``: **check_top: PASS**. SLVT is 2,754 of the top's 24,228 cells
  (11.4%), and 0.6% over the top and the 16 tiles.
- ``make scan-shift-top`` on the routed netlists of both levels: **SCAN SHIFT PASS**,
  17 chains (chains 0 to 15 of 3,134 flops, chain 16 of 192), 4,864 shift cycles.
- ``make flat-timing FLAT_OPTIONS=--require-met`` on the seventh run's netlists and SPEFs:
  **flat_timing: FAIL**, 1 figure misses. Every operand and drain path of all 16 instances
  meets setup and hold: worst setup +513.9 ps (operands into ``u_tile_11``), worst hold
  +17.0 ps at FF (drains of ``u_tile_15``) and +89.6 ps at SS. The whole design: setup
  +20.2 ps and hold +25.6 ps at SS, but hold **-1.1 ps** at FF from
  ``u_tile_12/drain_data[31]`` through the tile's ``scan_out[3]`` to the network's scan
  input ``u_network/op_y[415]/SI``. The top's own timing, with the tile's fast view, gives
  that path +12.4 ps, and no other path from a tile comes within 30 ps of hold there. Clock
  insertion over 50,143 registers: SS mean 496.7 ps (432.5 to 629.4), FF mean 327.0 ps.
  The flat run counts the port budgets from the mean over the tiles' registers as well, so
  its port paths differ slightly from sign-off's.
- ``make views`` completed in one go. The tile's and the top's stages printed that they
  were current, no flow step ran, and ``signoff run --only levels`` afterwards still found
  the tile's passing run for the tile's GDS.
- The routed picture ``runs/bamberg_mxu_routed.png`` was drawn again from this database
  (``make top-pictures``). The placement pictures are unchanged.

Paths from the tiles
--------------------

The flat-timing miss above comes from the tile's timing views. They give one
clock-to-output arc for each tile port. For this path, the top's timing through them came
out 13.5 ps more favourable than flat timing of both netlists. Commit ``085e75a`` adds ``tile_hold.tcl`` to the ECO.
Each endpoint that a tile's output reaches with less than 20 ps of hold in the ECO's
timing gets an ``HB4xp67`` in front of its pin, where its setup has 150 ps to spare. The
ECO ran again on the same routed database, with everything else as in the third ECO run:

- Delay cells went in front of ``u_network/op_y[415]`` SI (12.1 ps, from
  ``u_tile_12/scan_out[3]``), ``op_y[5]`` SI (16.3 ps, ``u_tile_10``) and ``op_x[10]`` SI
  (18.4 ps, ``u_tile_0``).
- 597 nets changed, and were routed again incrementally with 0 violations left.
- After the ECO, in its own timing: setup +23.5 ps, hold +4.3 ps, no slew or capacitance
  miss.

An eighth sign-off run was made on this database into a folder of its own (``signoff run
signoff/bamberg_mxu.toml -j 13 --out build/signoff/bamberg_mxu_try``, not recorded). It
says **SIGNOFF PASS** (30 passed). Flat timing on its netlists and SPEFs (``make
flat-timing FLAT_OPTIONS=--require-met``, with ``FLAT_TOP`` pointing at that folder) says
**every figure met**:

- All 16 instances: worst setup +513.9 ps, worst hold +17.2 ps at FF and +89.5 ps at SS.
- The whole design: setup +20.4 ps at SS; hold +25.6 ps at SS and +4.3 ps at FF
  (``u_network/op_x[320]`` to ``u_sram_2/data_q[0]`` SI).
- Clock insertion at SS: mean 496.7 ps over 50,143 registers (432.6 to 629.2), tiles' own
  registers 469.1 to 530.0 ps.

``make scan-shift-top`` on its netlists says **SCAN SHIFT PASS** (17 chains). Figures of
the eighth run:

- Setup: +25.8 ps at SS, +219.1 ps at TT, +301.7 ps at FF.
- Hold: +25.6 ps at SS, +14.6 ps at TT, +1.4 ps at FF (``rst_n`` to
  ``u_network/op_valid[1]``).
- Port register skew: 58.9 ps at SS, 52.5 at TT, 55.1 at FF.
- Clock slew: 59.855 ps at TT.
- Data slew: worst 318.2 ps at SS. Capacitance: worst 19.4 fF.
- Static drop: VDD 1.29%, VSS 1.56%.
- Power: 184.6 mW.
- Routing, LVS, DRC: 0 violations, 0 opens of 25,351 nets, 0 judged DRC markers.
- Size: 24,231 placed cells.

The run took about 30 minutes, 24 of them in DRC.

The ninth sign-off run, at commit ``085e75a`` into the usual folder (``signoff run
signoff/bamberg_mxu.toml -j 12 --record``), gave the eighth run's figures and says::

    SIGNOFF PASS bamberg_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote its figures to ``runs/signoff.csv``. After it, ``make views`` completed in one
go with every stage current, and ``make top-check`` passed (SLVT 2,754 of 24,231 cells,
11.4%). The routed picture was drawn again from this database.
