Tile routed to GDS
==================

The tile was taken from placement through the clock tree, global and detailed
routing, fill, the final report and the GDS (``make tile-cts tile-route
tile-final``, eight threads), and its views were written from the routed
database with the final report's SPEF, one corner per session
(``make tile-views``).

.. image:: mxu_tile_routed.png

Hold margin
-----------

The first routed run repaired hold to 10 ps and ended with +3.3 ps at FF, on the
scan inputs of the gated shadow registers. Flat timing at the top takes 4 to
6 ps from hold inside a block, so that was too little. We raised the repair
margin to 20 ps and ran the tile again. It cost about 1,700 cells (hold buffers)
and 4% of area.

.. list-table::
   :header-rows: 1

   * - run
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - cells
     - area (um2)
   * - hold margin 10 ps
     - +62.9
     - +11.6
     - +3.3
     - 25,014
     - 3,333
   * - hold margin 20 ps
     - +73.6
     - +34.9
     - +12.6
     - 26,726
     - 3,469

Stages of the second run
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - SS WNS / hold (ps)
     - FF WNS / hold (ps)
     - notes
     - runtime (min)
   * - placement, ideal clock
     - +148.8 / +14.4
     - +257.5 / +1.8
     - 23,637 cells, 57%
     - 8
   * - clock tree, placement parasitics
     - +105.4 / +37.5
     - +212.6 / +12.0
     - 2,635 hold buffers, 62%
     - 3
   * - global route
     - +116.9 / +17.4
     - +224.2 / +5.1
     - overflow 0 (M2 49%, M3 41% used)
     - 7
   * - detailed route
     - -
     - -
     - 0 violations (9,903 after the first pass), 0 antenna violations
     - 51
   * - final, extracted
     - +73.6 / +34.9
     - +216.3 / +12.6
     - TNS 0 at both corners
     - 2

Clock tree
----------

A trial tree had shown 135 ps of skew at SS. That figure came from
``report_clock_skew`` taking a clock gate's clock pin as an end point. At the
registers, the port registers lie within 2.8 ps (SS) and 3.7 ps (FF) of their
mean arrival, well inside sign-off's 30 ps, and the gated shadow registers
arrive about 16 ps (SS) later than the rest. We left the tree as built. The
tree's wires are now estimated with M4's resistance instead of the platform's
51 ohm/um, which cut the hold buffers after the tree from 985 to 803 (at the
10 ps margin).

Views
-----

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, Liberty min and max path (ps)
     - mean register arrival (ps)
   * - slow
     - 138.0 to 183.2
     - 153.0
   * - fast
     - 89.3 to 110.3
     - 98.2

The abstract's M5 obstruction covered every pin and strap
(``write_abstract_lef -bloat_occupied_layers``), which stops the router at the top,
so the view script cuts it back around the pins and straps and then checks the
views for their arcs, the insertion delay and the pin layers.

Open
----

- The tile's ``scan_en`` input drives 2,840 SE pins on one net (no buffer tree),
  because the functional SDC holds it low and repair leaves held nets alone. The
  top already buffers its own; the tile flow needs the same step.
- The top's clock script reads the first ``max_clock_tree_path`` of the view
  (175.1 ps, the latest register with late derate), 22 ps above the mean arrival.
- The full ``signoff`` run of the tile is recorded separately once it ends.
