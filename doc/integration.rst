==============================
bamberg-mxu integration notes
==============================

bamberg-mxu is delivered as a hardened L-shaped block that contains 16 instances of the
hardened ``mxu_tile`` and eight SRAM macros. The chip places eight of these blocks in each
compute core. These notes list what the chip team needs to place, connect and time it.
Ports and protocols are in the interface specification.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - signal
     - requirement
   * - ``clk``
     - core clock, 800 MHz (1.25 ns), entering on the south edge at the spine
   * - ``ring_clk``
     - ring clock, 200 MHz (5.0 ns), asynchronous to ``clk``, the same clock as the
       neighbouring ring nodes
   * - ``rst_n``
     - synchronous to ``clk``, active low, held for at least 4 cycles
   * - ``ring_rst_n``
     - synchronous to ``ring_clk``, active low, held for at least 2 cycles
   * - ``scan_en``
     - low in functional mode, high for shift with both clocks at 10 ns

Either reset may be applied alone. The ring keeps working through a core reset, and the
core keeps computing through a ring reset. Both resets must be released synchronously to
their own clock, because the block contains no reset synchronizers. A seed written before
or during a core reset is normally lost, although one that reaches the core at the end of
the reset still loads. The ring controller therefore writes the seeds again after ``rst_n``
rises (STATUS[0] tells it when).

The internal crossings between the two domains are synchronized inside the block. The
chip constraints need only declare ``clk`` and ``ring_clk`` asynchronous.

Ring hop
========

The block is one node of the core's daisy-chained register ring, connected from the
previous node's ``ring_out_*`` to ``ring_in_*`` and from ``ring_out_*`` to the next node. It
has no address straps. A request is taken by the node at which its hop count reaches zero,
so a slice is addressed by its position along the ring. The node adds five ring cycles of
latency and forwards responses unchanged. The ring pins are on the west edge, and the hop
budget is 2.5 ns outside the block on each side.

Pin sides
=========

The outline is a 462 x 308 um rectangle less its northeast quarter (231 x 154 um), which
the vector unit occupies. These are first-estimate figures and are confirmed at RTL
freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - south, x = 154 to 231 um
     - ``ld_*``, ``cmd_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
   * - west, near y = 77 um
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
   * - notch, horizontal inner edge (y = 154 um) and vertical inner edge (x = 231 um)
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``

The north and east edges carry no pins. Load and command signals are timed with 600 ps
outside the block (the L1 sits across the core), and result signals with 450 ps outside
(the vector unit is adjacent).

Result pin order
================

The ``res_data`` bits lie in order along the two inner edges of the notch, continuing
from one edge onto the other at the inner corner. The exact positions are given by the
floorplan script and are written with the block's LEF, so the vector unit team takes the
order from the hand-off LEF rather than from this note.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - ``bamberg_mxu``
     - ``mxu_tile``
   * - GDS
     - routed block with the tiles and SRAMs
     - routed tile
   * - LEF
     - abstract with signal pins, power pins on M9 and obstructions on M1 to M9
     - abstract with pins on M5
   * - Liberty
     - timing model of the block, ``func`` mode
     - timing model, used in the block's own build
   * - netlist
     - Verilog after routing, with scan stitched
     - Verilog after routing
   * - SPEF
     - parasitics of the top level
     - parasitics of the tile
   * - SDC
     - constraints by mode (``func``, ``shift``)
     - constraints by mode

The per-instance report gives the setup slack of the operand and drain paths for each of
the 16 tile instances, timed flat across the hierarchy.

Each Liberty view is written from the routed layout, one corner per session, by
OpenROAD's ``write_timing_model``. It holds one delay table for each output arc, which
follows the late path inside the block, and hold checks read that table for the early
path too, so hold on paths launched inside the block reads optimistic with these views.
For the tile's view this was measured against flat timing on the 144 top registers that
tile outputs feed: the view read 12.6 to 15.1 ps more hold at FF and 22.3 to 29.0 ps more
at SS (``make view-margin``, runs/2026-12-23-view-margin.rst). The top's own build allows
20 ps for it, which with the default early derate covered FF only; flat timing meets hold at both corners. An early
derate of 0.90 in place of 0.95 on the view's cells brought the excess to 3.9 to 6.8 ps at
FF and 7.3 to 15.0 ps at SS on the same netlists (runs/2026-12-23-tile-early-derate.rst).
The signed-off top's constraints derate the view so, and on its layout the views read at
most 6.7 ps more hold than flat timing at FF and 15.1 ps at SS
(runs/2026-12-23-threshold-trim.rst). A user of the tile's view can derate it the same way. The block's
view is written the same way and was not measured: time hold on the block's outputs with
margin for this, or flat with the netlists and SPEFs.

Scan
====

The block has 17 chains. Chains 0 to 15 shift on ``clk`` and chain 16 on ``ring_clk``, and
no chain crosses between them. Chain lengths come with the stitched netlist.

Estimates
=========

The following figures are estimates, not measurements, and are marked so in every
report that uses them.

- SRAM timing comes from the macro's typical-only view. We derate it by 10% at every
  corner (240 ps access instead of 218 ps), so slack on the paths into and out of the
  SRAMs is an estimate until a slow-corner view is available.
- The macros carry no power data. Power and static IR drop count 4 mW per SRAM, 32 mW for
  the eight.
- The IR-drop budget of 3% per rail is shared out as 1% in the tile and 2% in the top,
  because the two drops add. The 3% is taken from ideal supplies on the block's M9 grid,
  so drop in the chip grid above it comes on top.
- The RTL is frozen at commit ``605299c``. Sizes given as estimates are replaced by the
  measured figures in ``runs/``.
