First full sign-off run of the tile
===================================

We ran ``signoff run signoff/mxu_tile.toml`` (six threads, 17 minutes) on the
routed tile of the hold-margin-20 run. 25 checks passed. Two failed, electrical
and record, and antenna, macros, frozen, rebuilt, levels, goals and faults had
nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +73.6 / +182.7 / +219.5 ps
   * - hold slack, SS / TT / FF (func)
     - +34.9 / +22.6 / +12.6 ps
   * - clock skew, latency at SS, clock slew at TT
     - 25.1 ps, 176.2 ps, 21.6 ps
   * - port-register skew
     - 3.7 ps
   * - power on the workload at TT
     - 7.46 mW (clock 2.62 mW, leakage 0.02 mW)
   * - static IR drop
     - 0.24% (1.65 mV), limit 1%
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 100%, 100%
   * - DRC, LVS, routing
     - 0 violations (10,749 markers of 12 rules that stock blocks break too), LVS and routing clean
   * - cells, utilization
     - 26,726 placed, 62.5%

The electrical failure
----------------------

::

    FAIL  electrical   7 of 13 items passed, 210 s
            fail slew/func/SS: 2841 pins over; worst g_row[1].g_column[1].u_pe/sum_keep$_DFF_P_/SE
            82.63 ns (at most 0.32)

``scan_en`` reaches all 2,840 SE pins of the tile's scan flops on one net with no
buffer. The functional SDC holds ``scan_en`` low by case analysis, and neither
port buffering nor ``repair_design`` treats a net held at a constant, so the
flow left it as synthesized. The top hit the same trap and buffers its own
``scan_en`` in a pre-resize hook that lifts the case analysis for
``repair_design`` alone. The tile flow needs that step, followed by a new route.
The miss is listed in ``signoff/pending``.

The record check failed because ``runs/signoff.csv`` did not exist yet. A second
full run with ``--record`` (ten threads) wrote it, with the same figures and the
same electrical failure. With the miss listed in ``signoff/pending``, a run of the
electrical check now reports it as open, so the tile's verdict is SIGNOFF OPEN,
not PASS.

Not run
-------

The scan shift simulation ran on the placed tile, not yet on the routed netlist.
