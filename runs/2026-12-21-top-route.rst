Top global and detailed routing
===============================

The top was routed (``make top-grt``, four threads, then ``make top-route``, eight
threads) against the tile views of its second sign-off run, with the clock tree of
``runs/2026-12-21-top-clock-tree.rst``.

Global route
------------

The first pass overflowed locally, and 20 extra iterations cleared it. The hot spots
were in the horizontal channel at y = p beside the spine's east side (x = 280 to 300 um),
where network, gather and clock nets meet. Use of every layer stayed low.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1080965        178693           16.53%             0 /  0 /  0
    M6             1676129        117998            7.04%             0 /  0 /  0
    M7             2493152        107372            4.31%             0 /  0 /  0
    Total          8669508        840549            9.70%             0 /  0 /  0

After repair at the global route, setup was +20.7 ps at SS. Hold repair left 10 misses
(RSZ-0064, worst -17.3 ps on ``u_network/weight_e2[30]`` SI) and the hold buffers left
35 slew misses on long network nets (worst 536 ps on ``u_network/op_x[151]`` D, limit
320 ps). Both go to the routed ECO (``flow/bamberg_mxu/eco.tcl``).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 9,931
     - 41
   * - 1
     - 1,259
     - 45
   * - 2
     - 804
     - 10
   * - 3
     - 75
     - 9
   * - 4, 5
     - 53
     - 1.5
   * - 6 (stubborn tiles)
     - 42 at 70%
     - over 15

The violations left after iteration 5 lie at the die edge, in the pins' access:

::

     32 violation type: Metal Spacing
      7 violation type: Short
      7 violation type: Lef58EolKeepOut
      5 violation type: Lef58CutSpacingTable
      2 violation type: Lef58SpacingEndOfLine

The router then alternated fast guide iterations with stubborn-tile iterations, which
took about 20 minutes each up to iteration 15 and about a minute each later. It was at
11 violations after iteration 15 and at 5 in iteration 46 of 64 when this pass ended,
still running. Its report after iteration 15 puts them in two places:

::

     10 violation type: Metal Spacing
      1 violation type: Lef58EolKeepOut
      1 violation type: Lef58SpacingEndOfLine
    bbox = (176.3000, 0.2270) - (176.3040, 0.2880) on Layer M5
    bbox = (183.8400, 0.2270) - (183.8640, 0.2480) on Layer M5
    bbox = (181.0560, 42.2880) - (181.0800, 42.3360) on Layer M4
    bbox = (181.0560, 84.2880) - (181.0800, 84.3360) on Layer M4

- On M5 between y = 0.227 and 0.288 um, below the load pins of the south edge. Those
  pins stand under the SRAM columns, and the SRAMs' macro grid runs M5 straps at a
  2.16 um pitch down to the SRAMs' lower edge at y = 0.288 um. A dump of the floorplan
  found 66 of the M5 pins within 0.2 um of a strap's column. After iteration 5 a few
  violations also sat beside the west edge's ring pins, next to the core grid's first M5
  strap pair, but the router cleared those.
- On M4 at y = 42.29 and 84.29 um, where the SRAMs of one column abut. Those were not
  traced to a shape in this pass.

For the next run, the south edge's M5 pins must keep off the SRAM grid's strap columns
(or the SRAM columns must start higher), and the joint between stacked SRAMs needs a look.
A first change that kept pins off the core grid's straps was tried at the floorplan and
withdrawn, because it missed the SRAM grid's straps.
