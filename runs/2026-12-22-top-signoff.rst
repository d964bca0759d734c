Top routed to GDS and its first sign-off run
============================================

The top was built again from its floorplan with the flow of commit ``a888c85`` (pins
kept off the power straps, stacked SRAMs 0.288 um apart) and the stage bookkeeping of
the later commits, against the tile views of the tile's sign-off run. Placement, clock
tree and global route ran on four threads, detailed route on twelve. The routed ECO did
not run (``TOP_ECO=0``, see below), so the signed database is the router's own. Then
``signoff run signoff/bamberg_mxu.toml -j 8 --record`` ran both modes, the scan shift
simulation ran on the routed netlists, flat timing ran on both levels' sign-off
netlists and SPEFs, and the top target check ran on the final database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - floorplan
     - 2
     - 0 of 318 south-edge M5 pins within 0.08 um of an M5 strap pair (80 in the previous
       floorplan); SRAMs stacked at y = 0.288, 42.576 and 84.864 um
   * - placement
     - 6
     -
   * - clock tree
     - 3
     - tile clock pins aimed at 324.8 ps (insertion 153.9 ps), landed from -8.4 to
       +26.0 ps of it (``u_tile_15`` +26.0, ``u_tile_5`` +22.6); 2,278 hold buffers
   * - global route
     - 51
     - 0 overflow after 20 extra iterations; setup +30.4 ps at SS; hold repair stopped
       with RSZ-0064, five endpoints short, worst -38.1 ps
   * - detailed route
     - 82
     - 0 violations after iteration 6 (9,390 after iteration 0, 1,118 after 1, 827 after
       2, 32 after 3, 8 after 4); 472,700 um of wire, 274,549 vias
   * - finish
     - 6
     - fill, GDS merged with the 16 tile GDS

The last run's five stubborn violations (south-edge pins under strap ends, SRAM joints)
did not come back.

Sign-off run
------------

Verdict: **SIGNOFF FAIL**. Passed: lock, placement, size, design, parasitics, equiv,
corners, crossings, grid, bench, constrained, exceptions, coverage, sdc, gatesim (20 of
20), rtl, macros, power, routing, lvs, mutants. Failed:

::

    FAIL  structure    fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[12], ...
    FAIL  electrical   fail slew/func/SS: 122 pins over; worst u_network/_3622_/Y 0.4545 ns (at most 0.32)
                       fail slew/func/TT: 81 pins over; fail slew/func/FF: 92 pins over (same in shift)
    FAIL  slack        fail hold/func/FF: -0.012128 ns, u_tile_1/scan_out[3] to u_network/op_x[233]$_DFF_P_/SI; 1 of 12652 endpoints miss (same in shift)
    FAIL  clocks       fail port_skew/func/SS/clk: 0.10931 ns (at most 0.0625), u_network/op_valid[11]$_DFF_P_/CLK; 18 of 843 port registers over
                       fail slew/func/TT: 146.55 ps (at most 60), u_gather/gather_data[90]$_DFF_P_/CLK; 7 of 5151 pins over (same in shift)
                       fail port_skew/func/TT/clk: 0.10521 ns; fail port_skew/func/FF/clk: 0.10166 ns
    FAIL  ir           fail drop/VSS: 2.0806 % (at most 2), 14.6 mV at place6530 (211.194, 85.59)
    FAIL  drc          fail rule/M6.W.2: 652 of 'Max. vertical width of M6 : 640nm' at (237.90, 144.96) ... and 649 more
                       fail rule/V7.M7.EN.1: 124 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (232.69, 39.79) ... and 121 more
                       note: the deck ran on 371 of the die's 1855 windows
    FAIL  levels       fail mxu_tile: no run of its own has judged this GDS
    SIGNOFF FAIL bamberg_mxu (not signed off): 22 passed; failed: structure, ir, drc, slack, clocks, electrical, levels

Figures: setup slack +49.3 ps, hold slack -12.1 ps, 25,710 timed endpoints, 472,700 um
of wire, 63.7 mW. Setup met in both modes at every corner. The whole run took 70 minutes
on eight threads, 60 of them in DRC.

- ``structure``: bits 31:12 of ``cmd_data`` are reserved and ignored by the interface
  specification. They are now listed under ``[[allow]]``, and ``signoff run --only
  structure`` then gave ``PASS  structure    7 of 7 items passed`` (note: unread inputs
  that are listed: 20).
- ``electrical`` and ``slack``: these are the misses that the routed ECO was written
  for. It did not run, see below. The hold miss is the scan path from ``u_tile_1``'s
  chain into the first flop of the top segment, the same endpoint that global route
  left 38 ps short.
- ``clocks``: the port registers' skew and the seven clock pins with slow slew have not
  been traced to a cause yet.
- ``ir``: the core grid has M5 VDD straps above the spine's east SRAM column (x = 211.0,
  216.4 and 221.8 um, from y = 85.8 um) but no VSS straps between x = 209.3 and 227 um
  there, which was read from the final database. The cause in the grid script has not
  been found yet.

- ``drc``: both rules fire where the core grid's M5 straps meet the M8 mesh (the
  markers sit on the strap columns, e.g. x = 237.9 and 243.3 um). The M5-to-M8 via
  stacks leave M6 and M7 pads as tall as the 1.6 um M8 strap, beyond M6's 640 nm
  maximum width. The tile has no M8 and passed DRC. Not yet changed in the grid script.
- ``levels``: while this run was in its DRC, ``make views`` ran the tile's finishing
  report again (the report's log was not yet part of the stage bookkeeping), which wrote
  the tile's GDS again with new dates inside it; the tile's sign-off run had judged the
  earlier file. The same ``make views`` then finished the top again on that GDS. The
  tile's sign-off run was repeated on the new GDS: **SIGNOFF PASS**, 26 checks, with the
  same figures (setup +78.5 ps, hold +14.8 ps at FF). ``signoff run --only levels`` on
  the top then gave ``PASS  levels       1 of 1 items passed``. The top's other checks
  judged the top's GDS as first finished; the second finish differs from it by the tile
  GDS it merged, which was not compared beyond this.

The rows for electrical, slack, clocks, ir and drc are in ``signoff/pending``.

Routed ECO
----------

``top-eco`` ran once on the routed database. Extracted, before any change, it read setup
+83.1 ps, hold -12.1 ps and 122 slew misses. repair_design mended 27 slew misses (13
resized, 4 buffers), repair_timing added 75 hold buffers, the new delay-cell step had
nothing left to do, and 160 nets lost their wires. Its detailed route then reported
509,420 violations at 40% of its first iteration: the incremental global route writes
guides for every net, and the router routed every net again over the old wires. It was
stopped. A second try that cleared the guides of the unchanged nets gave the router
only the changed nets (1,999 wires in track assignment) but still 135,256 violations at
10% of the first iteration, so it was stopped too. A third try destroyed the wires of
every signal net and kept the guides, as a full detailed route: on six threads its first
iteration ended with 9,401 violations after 51 minutes (the flow's own route: 9,390),
so it behaves as a normal route, and it was stopped there for lack of time. The ECO stays
off (``TOP_ECO=0``); the third way, on twelve threads, is the one to finish next.

Scan shift
----------

``make scan-shift-top`` on ``6_final.v`` of the top and the tile: **SCAN SHIFT PASS**, 17
chains (chains 0 to 15 of 3,134 flops, chain 16 of 192), 4,864 shift cycles.

Target check
------------

``make top-check`` on the final database: **check_top: PASS**. Excerpt::

    PASS     final      notch free of signal wires: 0 shapes inside
    PASS     final      signal layers: segments M2 76745, M3 93437, M4 29207, M5 12661, M6 11973, M7 5012; M2 to M7 allowed, M1 for pin access
    PASS     final      power layers: M1, M2, M5, M8, M9 (must be M1, M2, M5, M8, M9), via patches on M3, M6
    PASS     final      pins ld_*: 259 ports, south 259, x 164.84 to 240.88 um
    PASS     final      SRAM orientation: 8 of 8 MY in columns 0 and 2, R0 in column 1
    INFO     vt         top (final): SLVT 2770 of 22661 cells, 12.2%
    PASS     vt         SLVT share over top + 16 tiles: 2770 of 450277 cells, 0.6% (at most 28%), fill, tap and decap cells not counted

Flat timing
-----------

``make flat-timing`` read both levels' sign-off netlists and SPEFs (each tile instance
its own copy of the tile's SPEF). Every operand and drain path of all 16 instances meets
setup and hold. Worst setup: +433.5 ps (drains of ``u_tile_11``); worst hold at FF:
+6.3 ps (operands into ``u_tile_5``), +10.2 ps (drains of ``u_tile_9``).

.. list-table:: Slack of the tile boundary paths (ns)
   :header-rows: 1

   * - instance
     - operand setup SS
     - drain setup SS
     - operand hold SS
     - drain hold SS
     - operand hold FF
     - drain hold FF
   * - ``u_tile_0``
     - 0.6794
     - 0.6565
     - 0.1597
     - 0.2320
     - 0.0172
     - 0.1422
   * - ``u_tile_1``
     - 0.5372
     - 0.7727
     - 0.1408
     - 0.1486
     - 0.0594
     - 0.0359
   * - ``u_tile_2``
     - 0.6833
     - 0.5790
     - 0.1557
     - 0.2414
     - 0.0654
     - 0.0860
   * - ``u_tile_3``
     - 0.6592
     - 0.4962
     - 0.2003
     - 0.3450
     - 0.1026
     - 0.1755
   * - ``u_tile_4``
     - 0.6353
     - 0.7356
     - 0.1924
     - 0.1248
     - 0.0817
     - 0.0230
   * - ``u_tile_5``
     - 0.6984
     - 0.7011
     - 0.0704
     - 0.1398
     - 0.0063
     - 0.0405
   * - ``u_tile_6``
     - 0.8505
     - 0.7095
     - 0.1414
     - 0.1389
     - 0.0597
     - 0.0288
   * - ``u_tile_7``
     - 0.7155
     - 0.5503
     - 0.1652
     - 0.2460
     - 0.0712
     - 0.1060
   * - ``u_tile_8``
     - 0.6687
     - 0.6619
     - 0.1331
     - 0.1935
     - 0.0387
     - 0.0821
   * - ``u_tile_9``
     - 0.6653
     - 0.7386
     - 0.1591
     - 0.1054
     - 0.0644
     - 0.0102
   * - ``u_tile_10``
     - 0.6350
     - 0.6348
     - 0.1554
     - 0.1973
     - 0.0167
     - 0.1050
   * - ``u_tile_11``
     - 0.5806
     - 0.4335
     - 0.1967
     - 0.3145
     - 0.1017
     - 0.1592
   * - ``u_tile_12``
     - 0.6927
     - 0.4871
     - 0.1727
     - 0.2719
     - 0.0626
     - 0.1355
   * - ``u_tile_13``
     - 0.6791
     - 0.6275
     - 0.1411
     - 0.1408
     - 0.0442
     - 0.0449
   * - ``u_tile_14``
     - 0.7888
     - 0.4998
     - 0.1618
     - 0.2518
     - 0.0463
     - 0.1076
   * - ``u_tile_15``
     - 0.8160
     - 0.6608
     - 0.0812
     - 0.1175
     - 0.0120
     - 0.0237

Whole design::

    setup SS        0.0321       rst_n -> u_network/op_first[4]$_DFF_P_/D
    hold SS         0.0178       u_tile_10/.../addend_shift[0]$_SDFF_PP0_/QN -> u_tile_10/.../shadow_sum[32]$_DFF_P_/SI
    hold FF        -0.0239 MISS  u_tile_1/drain_data[31]$_SDFF_PN0_/QN -> u_network/op_x[233]$_DFF_P_/SI

The FF hold miss is the same scan endpoint that sign-off reads at -12.1 ps; flat, with
the tile's own netlist and SPEF, it is 11.8 ps worse.

Clock arrival at the registers, flat (ns)::

    corner  registers    count      mean       min       max      skew
    SS      top           4959    0.4521    0.4023    0.6139    0.2117
    SS      tile         45184    0.4694    0.4131    0.5394    0.1263
    SS      all          50143    0.4677    0.4023    0.6139    0.2117
    FF      top           4959    0.2972    0.2594    0.4416    0.1822
    FF      tile         45184    0.3170    0.2766    0.3680    0.0915
    FF      all          50143    0.3151    0.2594    0.4416    0.1822

Pictures
--------

``bamberg_mxu_routed.png`` (routed top), and ``bamberg_mxu_floorplan.png``,
``bamberg_mxu_placed.png`` and ``bamberg_mxu_density.png`` of this build.
