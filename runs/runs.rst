Runs
====

One row per run that reached a stage worth recording. Times are at SS with 5% OCV
unless noted; hold is the worst hold slack at the stage. A dash means the stage
does not give the figure.

.. list-table::
   :header-rows: 1

   * - date
     - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 2026-12-21
     - ``mxu_tile``
     - trial synthesis
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,014
     - ``2026-12-21-trial-synthesis.rst``
   * - 2026-12-21
     - ``bamberg_mxu``
     - trial synthesis
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - about 2,630
     - ``2026-12-21-trial-synthesis.rst``
   * - 2026-12-21
     - ``mxu_tile``
     - LVT, RVT, SLVT
     - detailed placement
     - +158
     - 0
     - -
     - -
     - -
     - -
     - ``2026-12-21-tile-placement.rst``
   * - 2026-12-21
     - ``mxu_tile``
     - LVT, RVT
     - detailed placement
     - +131
     - 0
     - +14 (ideal clock)
     - -
     - -
     - 3,155
     - ``2026-12-21-tile-placement.rst``
   * - 2026-12-21
     - ``bamberg_mxu``
     - real tile views
     - detailed placement
     - +108.5 (+6.6 with tile clocks early)
     - 0
     - -16 (ideal clock)
     - -
     - -
     - 102,901 (with macros)
     - ``2026-12-21-top-placement.rst``
   * - 2026-12-21
     - ``mxu_tile``
     - hold margin 10 ps
     - GDS
     - +62.9
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 3,333
     - ``2026-12-21-tile-route.rst``
   * - 2026-12-21
     - ``mxu_tile``
     - hold margin 20 ps
     - GDS
     - +73.6
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 3,469
     - ``2026-12-21-tile-route.rst``
   * - 2026-12-21
     - ``mxu_tile``
     - full sign-off run
     - sign-off (FAIL: electrical, record)
     - +73.6
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 3,444 (cells)
     - ``2026-12-21-tile-signoff.rst``
   * - 2026-12-21
     - ``mxu_tile``
     - scan enable tree
     - sign-off (PASS)
     - +78.5
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 3,463
     - ``2026-12-21-tile-scan-enable.rst``
   * - 2026-12-21
     - ``bamberg_mxu``
     - clock tree, leaf buffer per tile pin
     - global route
     - +20.7
     - 0
     - -17.3 (FF)
     - 0
     - -
     - -
     - ``2026-12-21-top-clock-tree.rst``, ``2026-12-21-top-route.rst``
   * - 2026-12-21
     - both, flat
     - flat timing, top at global route
     - global route
     - -28.5
     - -
     - -28.8 (FF)
     - -
     - -
     - -
     - ``2026-12-21-flat-timing-grt.rst``
   * - 2026-12-21
     - ``bamberg_mxu``
     - detailed route
     - detailed route, iteration 46 of 64 (unfinished)
     - -
     - -
     - -
     - -
     - 5
     - -
     - ``2026-12-21-top-route.rst``
   * - 2026-12-22
     - ``bamberg_mxu``
     - pins off the straps, SRAMs 0.288 um apart, no routed ECO
     - GDS, sign-off run (FAIL: electrical, slack, clocks, ir, drc, structure, levels)
     - +49.3
     - 0
     - -12.1 (FF)
     - 0
     - 776 markers
     - -
     - ``2026-12-22-top-signoff.rst``
   * - 2026-12-22
     - both, flat
     - flat timing, routed top
     - GDS
     - +32.1
     - -
     - -23.9 (FF)
     - -
     - -
     - -
     - ``2026-12-22-top-signoff.rst``
   * - 2026-12-22
     - ``bamberg_mxu``
     - grid, clock tree and slew fixes, routed ECO rerouting the whole top
     - GDS, sign-off run (FAIL: routing, lvs; open: ir, drc, slack, clocks, electrical)
     - -1.5
     - -1.5
     - +0.5 (FF)
     - 0
     - 18,128 markers
     - -
     - ``2026-12-22-top-rebuild-eco.rst``
   * - 2026-12-22
     - ``mxu_tile``
     - rebuilt on a new machine, unchanged flow
     - GDS, views, sign-off run (PASS)
     - +78.5
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - -
     - ``2026-12-22-third-build.rst``
   * - 2026-12-22
     - ``bamberg_mxu``
     - M8 and M9 at a sixth of the pitch, incremental routed ECO with a clock-net buffer
     - GDS, views, sign-off run (open: slack, clocks, electrical)
     - +74.4
     - 0
     - -38.3 (FF)
     - 0
     - 0
     - -
     - ``2026-12-22-third-build.rst``
   * - 2026-12-22
     - both, flat
     - flat timing, third top build
     - GDS
     - +66.8
     - -
     - -35.3 (FF)
     - -
     - -
     - -
     - ``2026-12-22-third-build.rst``
   * - 2026-12-22
     - ``bamberg_mxu``
     - ECO reading the SDC again on the extracted wires, slew repaired 20% under the limit
     - GDS, sign-off run (failed: levels; open: slack, clocks, electrical)
     - +26.1
     - 0
     - -4.2 (FF)
     - 0
     - 0
     - -
     - ``2026-12-22-third-build.rst``
   * - 2026-12-22
     - ``bamberg_mxu``
     - ECO with leaf threshold swaps for port skew and a 5 ps hold margin in hold repair
     - ECO (ECO's own timing, not signed off)
     - -51.1
     - -
     - +4.6 (both corners)
     - -
     - -
     - -
     - ``2026-12-22-top-eco-signoff-pass.rst``
   * - 2026-12-22
     - ``bamberg_mxu``
     - ECO with leaf threshold swaps, HB cells barred from slew repair, 5 ps on endpoint delay cells
     - GDS, fifth sign-off run (open: electrical, 3 slew pins)
     - +29.4
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - 3,876
     - ``2026-12-22-top-eco-signoff-pass.rst``
   * - 2026-12-22
     - ``bamberg_mxu``
     - the same, with a buffer for far loads of new delay cells
     - GDS, sixth and seventh sign-off runs: **SIGNOFF PASS** (seventh)
     - +28.5
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 3,877
     - ``2026-12-22-top-eco-signoff-pass.rst``
   * - 2026-12-22
     - both
     - flat timing of the seventh run
     - GDS
     - +20.2
     - -
     - -1.1 (FF)
     - -
     - -
     - -
     - ``2026-12-22-top-eco-signoff-pass.rst``
   * - 2026-12-22
     - ``bamberg_mxu``
     - the same, with delay cells on paths from the tiles below 20 ps of hold
     - GDS, eighth and ninth sign-off runs: **SIGNOFF PASS**
     - +25.8
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 3,877
     - ``2026-12-22-top-eco-signoff-pass.rst``
   * - 2026-12-22
     - both
     - flat timing of the eighth run
     - GDS
     - +20.4
     - -
     - +4.3 (FF)
     - -
     - -
     - -
     - ``2026-12-22-top-eco-signoff-pass.rst``
   * - 2026-12-23
     - both
     - tile views against flat timing (``make view-margin``), FAIL at SS
     - GDS
     - -
     - -
     - views read 12.6 to 15.1 more (FF), 22.3 to 29.0 more (SS)
     - -
     - -
     - -
     - ``2026-12-23-view-margin.rst``
   * - 2026-12-23
     - both
     - ``make signoff`` from a clean checkout of ``ba988ec``, SIGNOFF PASS at both levels, layouts unchanged
     - GDS
     - +25.8
     - -
     - +1.4 (FF)
     - -
     - 0
     - 3,877
     - ``2026-12-23-clean-signoff.rst``
   * - 2026-12-23
     - ``bamberg_mxu``
     - early derate of 0.90 on the tile's view, top rebuilt (branch ``tile-early-derate``); ECO route on a second attempt after DRT-1231
     - GDS, tenth sign-off run: **SIGNOFF FAIL** (hold at FF, port skew)
     - +16.6
     - -
     - -3.8 (FF)
     - -
     - 0
     - 3,850
     - ``2026-12-23-tile-early-derate.rst``
   * - 2026-12-23
     - ``bamberg_mxu``
     - ECO rebuilt with routing sessions and the new threshold trim; the ECO's recipe left the router's database in place, so the trim was skipped and the finishing stage read the database without the ECO
     - GDS, eleventh sign-off run: **SIGNOFF FAIL** (data slew, hold, port skew)
     - +44.4
     - -
     - -22.1 (FF)
     - -
     - 0
     - 3,819
     - ``2026-12-23-threshold-trim.rst``
   * - 2026-12-23
     - ``bamberg_mxu``
     - recipe fixed; threshold trim after the ECO's route (port skew 71.5 to 56.0 ps, hold -3.8 to +1.2 ps in its own timing)
     - GDS, twelfth sign-off run: **SIGNOFF PASS**
     - +16.6
     - -
     - +1.2 (FF)
     - -
     - 0
     - 3,850
     - ``2026-12-23-threshold-trim.rst``
   * - 2026-12-23
     - ``bamberg_mxu``
     - threshold trim's hold margin applied to endpoints with positive slack (unit fault mended); trim and finishing stage again
     - GDS, thirteenth sign-off run: **SIGNOFF PASS**
     - +16.6
     - -
     - +3.1 (FF)
     - -
     - 0
     - 3,850
     - ``2026-12-23-threshold-trim.rst``
   * - 2026-12-23
     - both
     - ``make signoff`` from a clean checkout of ``e700e17`` on a new machine (current flow), SIGNOFF PASS at both levels, figures unchanged
     - GDS
     - +16.6
     - -
     - +3.1 (FF)
     - -
     - 0
     - 3,850
     - ``2026-12-23-clean-signoff-trim-flow.rst``
   * - 2026-12-24
     - ``bamberg_mxu``
     - ECO route finds wires cut inside a pin and routes their nets from their guides first; top rebuilt from the ECO stage; full sign-off of both levels with the frozen outline goals
     - GDS, fifteenth sign-off run (the clean rebuild was the fourteenth): **SIGNOFF PASS**
     - +16.6
     - -
     - +3.1 (FF)
     - -
     - 0
     - 3,850
     - ``2026-12-24-eco-route-cuts.rst``
   * - 2026-12-24
     - both
     - release 1.0: ``make release`` from a clean checkout of ``5ee83cb``, ``signoff run --release`` at both levels, own checks, hand-off views; layouts equal to the fifteenth run's
     - GDS, release run: **SIGNOFF PASS** at both levels with ``--release``
     - +16.6
     - -
     - +3.1 (FF)
     - -
     - 0
     - 3,850
     - ``2026-12-24-release-1.0.rst``
   * - 2026-12-24
     - both
     - release 1.1: ``make release`` from a clean checkout of ``24e5771`` on the flow's stages of a clean build of ``6917263`` (all kept by the stamps); ``signoff run --release`` at both levels, own checks, hand-off views with early and late block views of both modes, the L in the LEF and stand-alone SDCs; layouts equal to release 1.0's
     - GDS, release run: **SIGNOFF PASS** at both levels with ``--release``
     - +16.6
     - -
     - +3.1 (FF)
     - -
     - 0
     - 3,850
     - ``2026-12-24-release-1.1.rst``
   * - 2026-12-25
     - ``mxu_tile``
     - tree experiments v0 to v5 and gate edits at the clock tree stage and global route, from the placed tile of ``bec2560``
     - global route
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``2026-12-25-clock-trees.rst``
   * - 2026-12-25
     - ``mxu_tile``
     - planned tree, hold margin 12 ps, power recovery at global route (``a86cba2``)
     - GDS, sign-off FAIL: 210 pins over the slew limit after the recovery
     - +69.7
     - -
     - +8.1 (FF)
     - 0
     - 0
     - 3,250.7
     - ``2026-12-25-clock-trees.rst``
   * - 2026-12-25
     - ``mxu_tile``
     - slew repair after the recovery (``93b6dda``), 5.98 mW
     - GDS, **SIGNOFF PASS**, figures recorded
     - +68.3
     - -
     - +8.4 (FF)
     - 0
     - 0
     - 3,252.7
     - ``2026-12-25-clock-trees.rst``
   * - 2026-12-25
     - ``bamberg_mxu``
     - tree experiments t0 to t4 at the clock tree stage and global route, on the tile views of ``a86cba2``
     - global route
     - +178.0 (t4, grt)
     - -
     - -
     - 0
     - -
     - -
     - ``2026-12-25-clock-trees.rst``
   * - 2026-12-25
     - ``bamberg_mxu``
     - planned tree on the tile of ``93b6dda`` with safe views; first global route stopped with GRT-0116, second with 22% layer adjustment passed; routed ECO and trim
     - GDS, sign-off without ``drc`` FAIL: clock slew 124.1 ps at one register (2 pins); own cells 11.36 mW
     - +29.9
     - -
     - +5.2 (FF)
     - 0
     - 1 router marker, not counted by sign-off
     - 3,471.3
     - ``2026-12-25-clock-trees.rst``
   * - 2026-12-25
     - ``mxu_tile``
     - rebuilt from an empty build folder at ``b5451ce`` (flow of ``93b6dda``)
     - GDS, **SIGNOFF PASS**, figures unchanged
     - +68.3
     - -
     - +8.4 (FF)
     - 0
     - 0
     - 3,252.7
     - ``2026-12-25-top-signoff-1.2.rst``
   * - 2026-12-25
     - ``bamberg_mxu``
     - ring node's seed and reset status mended, register clock slew repair in the ECO, from an empty build folder at ``b5451ce``
     - GDS, **SIGNOFF PASS** (30 checks), figures recorded; own cells 11.37 mW
     - +28.9
     - -
     - +4.8 (FF)
     - 0
     - 0
     - 3,451.1
     - ``2026-12-25-top-signoff-1.2.rst``
