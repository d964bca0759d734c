Tile scan enable tree and second sign-off run
=============================================

The first routed tile failed only electrical: ``scan_en`` drove all 2,840 SE pins on one
net with no buffer (82.6 ns of slew at SS). The functional SDC holds ``scan_en`` low, so
``buffer_ports`` skipped it and ``repair_design`` left the net alone. The tile flow now
runs ``flow/scripts/scan_en_tree.tcl`` before ``repair_design``: it puts a BUFx4 inside
the core below the port's pin and lifts the case analysis, so that repair builds the
tree. The next stage reads the SDC again.

::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 53 buffers in 2 nets.

We reran the tile from ``3_4_place_resized`` (floorplan, global placement and stitching
unchanged) to GDS on eight threads. Detailed routing took 49.5 minutes and ended with no
violation. The views were written one corner per session (SS, FF and now TT, which the
top's sign-off asks of a hardened block), and ``signoff run signoff/mxu_tile.toml
--record`` then gave **SIGNOFF PASS** with 26 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed tile
     - this run
   * - setup slack, SS / TT / FF (func)
     - +73.6 / +182.7 / +219.5 ps
     - +78.5 / +181.6 / +218.6 ps
   * - hold slack, SS / TT / FF (func)
     - +34.9 / +22.6 / +12.6 ps
     - +34.1 / +22.5 / +14.8 ps
   * - worst slew at SS
     - 82.63 ns on SE pins
     - within Liberty limits
   * - clock skew, latency at SS, clock slew at TT
     - 25.1 ps, 176.2 ps, 21.6 ps
     - 25.3 ps, 177.3 ps, 19.3 ps
   * - port-register skew
     - 3.7 ps
     - 6.4 ps
   * - power on the workload at TT
     - 7.46 mW
     - 7.45 mW
   * - static IR drop
     - 0.24%
     - 0.24% (1.68 mV), limit 1%
   * - DRC, LVS, routing
     - clean
     - clean (10,726 markers of rules that stock blocks break too)
   * - mean register insertion delay, SS / FF / TT
     - 153.0 / 98.2 ps / -
     - 153.9 / 98.7 / 118.4 ps

The pending row for the slew was removed, because signoff reports a row under which
nothing fails. The top's tree aims at the new mean insertion delay at SS, 153.9 ps.

Not run: antenna, macros, frozen, rebuilt, levels, goals and faults had nothing to
judge in the tile.
