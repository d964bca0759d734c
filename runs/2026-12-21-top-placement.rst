Top placement on the L floorplan
================================

The top was synthesized with the tile as a black box, swapped to scan flops,
floorplanned on the L, stitched and placed (``make top-synth top-floorplan
top-place top-timing``, four threads), against the tile's abstract and Liberty
views written from the routed tile. The tile came out at 76.68 um, so the grid
pitch is p = 86.68 um and the bounding rectangle 520.1 x 346.7 um (3:2), larger
than the plan's first estimate of 462 x 308 um.

.. image:: bamberg_mxu_placed.png

Cells are coloured by unit: gather green, network yellow, load cyan, sequencer
magenta, ring red, SRAM wrappers dark green.

Three problems on the way
-------------------------

- **Crossing exceptions widened after the scan swap.** The swap deletes each flop
  and creates its scan twin, and the timer then dropped the deleted cells from the
  clock-crossing exceptions, which were left covering every path from ``clk`` or
  ``ring_clk``. One of them removed every hold check on ``clk``. The floorplan
  script now clears the timer and reads the SDC again after the swap.
- **No buffer tree on scan_en.** The functional SDC holds ``scan_en`` low, so
  neither port buffering nor ``repair_design`` touched it, and 5,202 pins hung on
  one net. A pre-resize hook buffers the port and lifts the case analysis for
  ``repair_design`` only. The net became a tree of 117 nets of at most 67 loads.
- **Scan inputs into early tile clocks.** The tile clock pins are aimed 177.8 ps
  ahead of the top's registers (the tile's insertion delay), so a path from a
  south-edge ``scan_in`` pin to a far tile's first scan flop missed by about
  100 ps in that model, and repair at placement only reached -80 ps. The scan
  pins of chains 4, 8, 9, 12, 13 and 14 moved to the west edge beside the
  channel at y = 3p. The requirements fix the sides of the load, command, result
  and ring pins only.

Timing at SS after placement
----------------------------

Ideal clocks, 5% OCV, scan flops and clock gates in, tile paths from its slow
Liberty view. The second column models the tile clock pins 177.8 ps early, as
the clock tree will aim them.

.. list-table::
   :header-rows: 1

   * - path group
     - WNS, ideal (ps)
     - WNS, tile clocks early (ps)
   * - operand (network to tile)
     - +749.1
     - +571.3
   * - tile control and seed
     - +512.6
     - +334.8
   * - drain (tile to gather)
     - +581.6
     - +759.4
   * - SRAM read
     - +791.8
     - +791.8
   * - SRAM write
     - +956.0
     - +956.0
   * - port inputs
     - +108.5
     - +6.6
   * - port outputs
     - +215.6
     - +215.6
   * - other top paths
     - +424.6
     - +424.6

TNS is 0 in every group. Hold before the tree is -16 ps, which the flow repairs
only after it.

FIFO place (review case R10)
----------------------------

The plan put the result FIFO in a 10 um strip along the notch's south edge. A
region or fence for it broke global placement (GPL-0302: the placer charged the
macros' area against the strip and its target density went negative). Without a
fence the placer put the FIFO at the spine's north end, which is the L's inner
corner and lies beside the result pins, as a block of about 40 x 33 um. With the
measured tile the spine is 97 um wide, not the 77 um that made the north end too
full in the review, so we kept that place.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - row area (um2)
     - cell area (um2)
     - utilization
   * - spine north end
     - 163.4 to 270.0 x 126.3 to 173.4
     - 4,835
     - 982
     - 20.3%
   * - notch south strip
     - 260.0 to 520.1 x 163.4 to 173.4
     - 2,280
     - 12.6
     - 0.6%

Scan
----

All 5,151 top flops are scan flops (4,959 on ``clk``, 192 on ``ring_clk``). Chain
j runs from ``scan_in[j]`` through the four chains of ``u_tile_j`` (2,824 flops)
and a segment of 310 top flops near that tile (309 for chain 0) to
``scan_out[j]``. Chain 16 holds the 192 ring-domain flops. No chain ends on a
synchronizer's first stage, and every SE pin, clock-gate test enable and tile
``scan_en`` pin is driven from ``scan_en`` through buffers only. The scan shift
simulation passed on this placed netlist with the placed tile's netlist.

Not run or open
---------------

- Clock tree, routing and shift-mode timing of the top.
- The congestion map of the review's R10 check (only the placement density
  picture, ``bamberg_mxu_density.png``).
- The tile's own ``scan_en`` input has no buffer tree (3,320 fF on its pin in the
  slow view), so 16 of the 19 slew violations at the top are the drivers of those
  pins. The tile flow needs the same pre-resize step.

Pictures were written by ``make top-pictures`` and scaled to 800 pixels wide.
