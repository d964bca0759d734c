Tile placement at 1.25 ns
=========================

The tile was taken through synthesis, the scan swap, the floorplan and global and
detailed placement with the flow in ``flow/mxu_tile`` (``make tile-check``, four
threads). Timing was read at SS with 5% OCV, scan flops,
the shadow clock gates and an ideal clock.

First run: SLVT over its cap
----------------------------

With ``ASAP7_USE_VT = LVT RVT SLVT`` the placed tile met timing with room to
spare, but 28.3% of its cells were SLVT, over the 28% cap of the targets. The
worst register paths had about 160 ps of slack, so the repair did not need the
fastest flavour. We dropped SLVT from the synthesis and repair lists.

.. list-table::
   :header-rows: 1

   * - run
     - Vt flavours
     - WNS (ps)
     - TNS
     - SLVT share
   * - first
     - LVT, RVT, SLVT
     - +158
     - 0
     - 28.3%
   * - second
     - LVT, RVT
     - +131
     - 0
     - 0%

Second run
----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 76.68 um square (core 74.52 um)
   * - utilization
     - 58.0% at the floorplan, 56.4% placed (23,724 cells and about 830 taps)
   * - pins
     - all 148 signal pins on M5 on the north edge, 0.48 um apart, ``clk`` at the centre
   * - scan
     - 4 chains of 706 flops, every SE pin driven from ``scan_en`` through buffers
   * - WNS, TNS at SS
     - +130.7 ps, 0
   * - worst register path
     - +132.5 ps in a drain lane
   * - accumulator loop
     - +260.6 ps
   * - hold at SS
     - +14.3 ps (ideal clock)
   * - runtime
     - synthesis 0:52, floorplan 2:15, placement 8:01 (minutes)

The accumulator loop is well inside the cycle because the PE tracks the
accumulator exponent one stage early and registers both alignment shifts, so the
loop itself is an AND, a shift in 2-bit steps and a 40-bit add.

Unchecked at this point: the clock tree (a trial tree gave 135 ps of skew at SS
from the gated shadow branches), routing, and the timing views for the top.
