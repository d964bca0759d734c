Release 1.2 build: both levels signed off
==========================================

The build folder was empty at the start, so every stage of both levels ran from commit
``b5451ce``: the tile's flow of ``93b6dda`` unchanged, and the top on the ring node's new
seed and reset logic (``runs/2026-12-25-seed-reset-status.rst``) with the routed ECO's
register clock slew repair.

Tile
----

The tile's flow and RTL are those of its earlier sign-off, and the rebuild on eight threads
gave the same result: ``signoff run --record`` said **SIGNOFF PASS** (28 checks) with every
recorded figure unchanged, 5.98 mW on the workload at TT, setup +68.3 ps at SS and hold
+8.4 ps at FF. The scan shift of its routed netlist found 4 chains of 706 flops.

Top
---

The top's synthesis gave 14,949 cells (14,926 before), five of them the ring node's new
registers: the core side's reset hold count and level, and the ring side's flag. Global
route had no overflow and +29.95 ps of setup. Detailed route ended with no violation, so
the marker that the earlier build left at ``u_tile_15``'s edge did not come back, and the
routed ECO's incremental route converged to none in 42 minutes::

    Before the ECO: setup 25.1 ps, hold -6.6 ps, slew violations 3, capacitance violations 0
    Register clock nets repaired for slew: 0
    [INFO RSZ-0032] Inserted 3 hold buffers.
    After the threshold trim: setup 25.3 ps, hold 4.7 ps, slew violations 0, capacitance violations 0

No register's clock pin saw more than 60 ps at SS, so the new repair added nothing here.
``signoff run --record`` on the top said **SIGNOFF PASS** (30 checks, ``drc`` 52 minutes of
the 55)::

    PASS  clocks       16 of 16 items passed, 414 s
    PASS  drc          3 of 3 items passed, 3126 s
    PASS  faults       10 of 10 items passed, 179 s
    SIGNOFF PASS bamberg_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - top
     - earlier build (``f347a7c``)
     - this build
   * - setup at SS, hold at FF
     - +29.9 ps, +5.2 ps
     - +28.9 ps, +4.8 ps (``u_network/op_x[483]`` to ``u_tile_15/op_x[3]``)
   * - clock slew at TT
     - 124.1 ps, failed
     - 49.1 ps at ``u_network/op_y[170]``
   * - port skew of ``clk`` at SS, TT, FF
     - 53.7 ps at SS
     - 53.3, 49.5, 47.2 ps (of 62.5)
   * - own cells, block power (workload, TT)
     - 11.36 mW, 157.4 mW
     - 11.37 mW, 157.4 mW
   * - static IR drop VDD, VSS
     - 1.05% (worst)
     - 1.16%, 1.03%
   * - worst data slew at SS
     - -
     - 291.2 ps (of 320)

Own checks
----------

- The four-state reset check and both floorplan checks passed (SLVT 0.7% of 418,024 cells).
- Flat timing of both routed netlists met every figure: the whole design +6.8 ps of setup
  at SS, hold +23.7 ps at SS and +5.3 ps at FF; per instance operand setup +617.8 ps, drain
  setup +546.6 ps, operand hold +12.4 ps at FF.
- The scan shift of the routed top passed: chains 0 to 15 hold 3,134 flops, except chains
  5, 10 and 15 with 3,135, and chain 16 holds 193, 50,340 in all, equal to the netlist's
  scan flops. The earlier build's run found one stage fewer than its flops with zero-delay
  models. The scan shift of ``271c875~1``, whose models have zero delay, was run on this
  build's netlists too, and it found chain 1 one flop short::

      scan_shift: chain 1: 3133 flops, non-inverting
      scan_shift: FAIL, the chains hold 50339 flops but the netlist has 50340 scan flops

  So the miss is the simulation race that the 50 ps clock-to-output delay removes, and no
  flop is off the chains.
- ``make view-margin`` passed: of the 144 top endpoints that the tiles feed, none reads more
  hold with the tile's views than flat. The worst excess is -6.2 ps at SS and -2.3 ps at FF
  (-7.8 and -2.4 ps in the earlier build).

.. figure:: 2026-12-25-bamberg_mxu_routed.png

   The routed top of this build (``make top-pictures``), the tiles and SRAMs as outlines.
