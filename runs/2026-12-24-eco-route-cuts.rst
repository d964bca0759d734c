ECO route: wires cut inside a pin, and DRT-1231
================================================

Every build of the top since the routed ECO was added stopped in the ECO's first route
session with the detailed router's DRT-1231, always at the same pin, and a second session
routed that pin's net from its guide. We found the cause in the router's database and
mended it in the ECO, so that the ECO's route now completes in one session.

What the router printed
-----------------------

From the first route session of the clean rebuild at commit ``e700e17``, in the third
iteration::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 80% with 427 violations.
    [ERROR DRT-1231] Pin u_gather/res_data\[127\]$_DFF_P_/D does not have access point

Pin access before the route had found access points for every pin
(``#stdCellPinNoAp = 0``), and the net of that pin, ``u_gather/_00159_``, was not one that
the ECO had changed.

Diagnosis
---------

``D`` of the scan flop ``SDFHx1_ASAP7_75t_L`` is an M2 shape, x = 244.526 to 244.678 um
at this instance, and its one preferred access point is at (244.557, 132.147) um. The
flow's router had left the net's last two M2 segments as::

    (244.017, 132.147) to (244.530, 132.147), end extension 0
    (244.530, 132.147) to (244.557, 132.147), end extension 0

The router splits each wire at the edges of its worker windows and marks the cut with a
truncated end. x = 244.530 um is gcell line 429 of the global route's 0.570 um grid, so
the cut lies 4 nm inside the pin. A worker whose window ends on that line later finds the
truncated end on ``D`` and takes ``D`` as one of the net's pins, but keeps only access
points inside its window, and the only one lies 27 nm beyond it. It then stops with
DRT-1231. The router's source shows both steps: the pin search of its repair iterations
maps truncated ends to the pins they touch, and ``initNet_term_helper`` drops access points
outside the window and fails when none is left.

A search of the router's whole database (``flow/bamberg_mxu/split_pins.tcl``, 3 s) found
five such cuts, all on M2 pins and all on vertical gcell lines 86, 324, 401, 429 and 660.
Each index is 2 modulo 7, the worker size, so all five lie on window edges of the router's
third iteration (offset -5), which is where the ECO's route stopped.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - net
     - pin
     - cut (um)
   * - ``_027_``
     - ``seed_data[0]$_DFFE_PP_/SI``
     - (49.020, 80.613)
   * - ``u_gather/_00159_``
     - ``u_gather/res_data[127]$_DFF_P_/D``
     - (244.530, 132.147)
   * - ``net7227``
     - ``u_gather/g_row[5].data[112]$_DFF_P_/D``
     - (228.570, 152.667)
   * - ``net8526``
     - ``u_sram_2/data_q[4]$_DFF_P_/SE``
     - (184.680, 104.535)
   * - ``net11635``
     - ``u_network/op_valid[2]$_DFF_P_/D``
     - (376.200, 81.153)

Only the first of these stopped the route, since a worker stops only where it rips up and
routes again, which the ECO's changes made near ``u_gather/res_data[127]``.

Fix
---

The cause lies in the router, and the design cannot avoid it: any pin that a gcell line
crosses can receive such a cut. The ECO's route (``flow/bamberg_mxu/eco_route.tcl``) now
runs the search before it routes and removes the wires of the nets it finds, so that the
router routes them from their guides, as the second session used to do for one net. The
session loop in ``flow/bamberg_mxu.mk`` is gone: the route runs once, and any stop of the
router fails the stage.

The router made two of the five cuts again when it routed those nets from their guides
(``_027_`` and ``net7227``, at the same points), and the finished database holds them.
A later incremental route on this database would find them first, as the ECO does. A cut
that the router makes and then meets within one route would still stop it; that has not
been seen.

Before and after
----------------

The ECO's placement is unchanged, since the fix acts only on the route. The top was built
again from the ECO stage on, twice, with the same results both times (the second build
followed a comment change in the search script, which the stage stamps count as an input).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - before (clean rebuild at ``e700e17``)
     - after
   * - ECO route sessions
     - 2 (the first stopped with DRT-1231 after 26 min)
     - 1
   * - ECO route time
     - 26 + 30 min
     - 27 min
   * - nets routed from their guides
     - 1 (``u_gather/_00159_``, in the second session)
     - 5 (before the route)
   * - violations after each iteration
     - 2,069, 480, 424, 1, 1, 0 (second session)
     - 2,090, 488, 424, 1, 1, 0
   * - threshold trim, before and after
     - setup 16.3 ps, hold -3.8 to 3.1 ps
     - setup 16.3 ps, hold -3.8 to 3.1 ps
   * - worst ``clk`` port register skew, trim's log
     - 56.0 ps
     - 56.0 ps
   * - worst ``ring_clk`` port register skew, trim's log
     - -8.7 ps
     - -8.1 ps

Sign-off
--------

The locked limits now hold the frozen outline as goals on the die area, and the
``lock-cells`` row is gone from the pending list, which is now empty. We ran ``make
signoff SIGNOFF_OPTIONS=--record`` on this build, at commit ``a206d45`` with the
configurations that plant the design review's faults. Both levels ran in full::

    PASS  goals        1 of 1 items passed, 0 s          (tile: 5,880 um², at most 5,900)
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 2324 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s          (top: 180,322 um², at most 180,400)
    PASS  faults       8 of 8 items passed, 70 s
    SIGNOFF PASS bamberg_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, record

The own checks that followed all passed: the reset X-check, both floorplan checks, scan
shift through the tile's 4 and the top's 17 chains, and flat timing (design setup +4.7 ps
at SS, hold +25.0 ps at SS and +3.1 ps at FF, every figure met). ``make view-margin``,
run after them, passed: the tile's view reads at most 15.0 ps more hold than flat timing at
SS (15.1 before) and 6.7 ps at FF, within the ECO's 20 ps.

The margins that the README lists as thin came out as before. Of the recorded figures,
hold at FF moved from 3.144 to 3.142 ps and the wire length by 1 um; the rest are equal.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - clean rebuild at ``e700e17``
     - this build
   * - setup at SS
     - +16.6 ps
     - +16.6 ps
   * - hold at SS, at FF
     - +22.7 ps, +3.144 ps
     - +22.7 ps, +3.142 ps
   * - ``clk`` port skew at SS, TT
     - 56.0 ps, 53.8 ps (at most 62.5)
     - 56.0 ps, 53.8 ps
   * - ``ring_clk`` port skew at SS
     - 8.7 ps (at most 250)
     - 8.1 ps
   * - clock slew at TT
     - 54.537 ps (at most 60)
     - 54.537 ps
   * - data slew, capacitance
     - 291.8 ps, 11.67 fF
     - 291.8 ps, 11.67 fF
   * - flat design setup at SS, hold at FF
     - +4.7 ps, +3.1 ps
     - +4.7 ps, +3.1 ps
   * - power at TT, IR drop VDD and VSS
     - 184.4 mW, 1.20%, 1.46%
     - 184.4 mW, 1.20%, 1.46%

What was not checked: the GDS, netlist and SPEF of this build were not compared with those
of the clean rebuild, whose files the stage stamps cleared when the ECO stage was rebuilt.

Hand-off views
--------------

``make views`` then ran on this build in 27 minutes and wrote every view and the block's
new reports (copies in ``runs/handoff/``). The result-pin order and the scan chains came
out equal to those of the clean rebuild's database and netlists. The block's Liberty views
read optimistic at its ports: by up to 45.2 ps of setup at SS (``rst_n``), 49.2 ps of hold
at SS and 29.1 ps at FF (``res_ready``) on functional ports, and by up to 88.9, 70.3 and
34.7 ps on scan ports. The integration notes give the margin to add.
