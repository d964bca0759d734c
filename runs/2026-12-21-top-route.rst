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

Most sit on M5 between y = 0.227 and 0.299 um below the load and command pins of the
south edge, where several pins stand on the same x as the M5 power straps (pitch 5.4 um,
offset 0.3 um), whose ends reach the core's edge. The others sit on M3 and M4 at
x = 0.25 to 0.35 um beside the ring pins of the west edge, where the first M5 strap at
x = 0.3 um brings its via stack down to every row rail. The fix for the next run is to keep
edge pins off the straps' columns and to start the straps one pitch in from the west
edge.
