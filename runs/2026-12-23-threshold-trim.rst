Threshold trim after the routed ECO: eleventh run FAIL, twelfth and thirteenth runs SIGNOFF PASS
===============================================================================================

The tenth sign-off run (``2026-12-23-tile-early-derate.rst``) failed on two items that
only the routed wires showed: hold at FF (-3.8 ps on four SRAM data registers) and port
skew (71.5 ps at SS on ``u_sram_1/enable_q``, at most 62.5). This record covers the
flow change made for them, a sign-off run that a fault in the new recipe spoiled (the
eleventh), the twelfth run, which passed, and the thirteenth, which passed with a fault in
the trim's hold margin mended. The flow of commit ``cb0d048`` built the twelfth run's
design (main took it with merge commit ``e026ad7``), and that of commit ``f2eaaab`` the
thirteenth's.

What the tenth run's misses came from
-------------------------------------

The routed ECO (``flow/bamberg_mxu/eco.tcl``) judges its repairs before it routes them.
The nets that it changes are timed on estimates, or on the extracted wires that they had
before the ECO. Both misses came from that, as scratch ``sta`` sessions on the tenth
run's netlists and SPEFs show:

- ``eco_clock_014115``, the ECO's clock-net slew buffer, stood at its sinks' centroid,
  95 um from its driver ``clkbuf_4_0_0_clk_regs``. Routed, its input wire took 38.5 ps
  and its input saw 129.3 ps of slew at SS, and its stage took 105.4 ps. The ECO read
  the worst port register at +55.3 ps, and sign-off read ``u_sram_1/enable_q``, behind
  that buffer, at +71.5 ps.
- The net from ``place6813`` to ``u_sram_2/data_q[33]`` drove 23.3 fF with 31.9 ps of
  wire delay at FF before the ECO. Hold slack on the path was then +10.3 ps. The ECO
  changed that net's pins, and once routed the net drove 15.3 fF with 19.5 ps. Hold
  slack after the route was -3.85 ps. The ECO had read every endpoint at +5.1 ps or
  more. Which estimate it used for this net was not traced.

The change
----------

A new stage, the threshold trim (``flow/bamberg_mxu/eco_trim.tcl``), runs after the
ECO's route. It reads the routed database with the SPEF extracted from it, and mends only
by threshold swaps, which change no wire:

- port register skew, as the ECO does (``port_skew.tcl``), 7.5 ps inside the limit;
- hold, with 3 ps of margin: a data cell on a short path, the launch register included,
  takes its slower twin (SLVT to LVT, LVT to RVT) if its endpoint gains, neither the
  worst nor the total negative hold slack falls, and setup stays at least at the smaller
  of its value and 10 ps (``hold_swap.tcl``). Clock cells are not swapped for hold;
- setup, as the ECO does (``vt_swap.tcl``).

The ECO's route writes ``5_4_eco_routed.odb``, and the trim writes the ``5_route.odb``
that the finishing stage reads. The trim is a stage of its own in
``flow/bamberg_mxu/stages.txt``, so that a change to it does not route the ECO again.

The trim was first tried on a copy of the tenth run's routed database, in a scratch run
of the flow. Before: setup 16.3 ps, hold -3.8 ps, port skew +71.5 ps at
``u_sram_1/enable_q``. Port skew: the leaves ``clkbuf_leaf_153_clk_regs`` and
``clkbuf_leaf_189_clk_regs`` took SLVT (+66.8 ps), then ``eco_clock_014115`` did
(+56.0 ps). Hold: ``place6813``, ``place6793`` and ``place6789`` took RVT, and so did the
launch register ``u_load/g_slot[1].data[161]``. After: setup 16.3 ps, hold +1.2 ps, no
slew or capacitance miss.

A second change was tried and taken back. The ECO's clock-net slew buffer was placed
halfway between its driver and its sinks, to split the long wire. The ECO ran once with
it. It read the same figures as before, since it does not see the new nets' wires. That
run was stopped during its route, and the buffer went back to the centroid
(``98f8695``). The rebuilt ECO then repeats the tenth build's repairs, and the trim starts
from the database on which it was tried. The halfway placement was never routed and is
not part of the flow.

The build
---------

In the clone of the tenth build, ``make top-final`` kept every stage up to the router's
and built the ECO again. The ECO's first session read the same figures as in the tenth
build and made the same 568 net changes. Its route attempt 1 stopped at the same pin
with DRT-1231 (``u_gather/res_data[127]$_DFF_P_/D``), 21 minutes in. Attempt 2 routed it
from its guide with 0 violations in 25 minutes, and the ECO's timing after the route
again read setup 1.9 ps and hold -3.8 ps.

Eleventh sign-off run: FAIL, the finishing stage read the router's database
---------------------------------------------------------------------------

In that first build the trim did not run. The ECO's recipe makes the flow's copy of the
router's database as ``5_route.odb``, which is also the trim's result. When the ECO
finished, the stage stamps found that result present and recorded the trim as done. The
finishing stage then read the router's database, without the ECO. Sign-off (34 minutes)
read it as such::

    FAIL  electrical   slew/func/SS: 56 pins over; worst u_network/_4642_/B 0.4135 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.022101 ns, rst_n to u_sram_0/enable_q; 191 of 12652 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.10763 ns (at most 0.0625), u_sram_1/enable_q
    SIGNOFF FAIL bamberg_mxu (not signed off): 27 passed; failed: slack, clocks, electrical

These are the misses that the ECO exists to mend. ``make flat-timing`` failed on that
layout as well (whole-design hold -19.2 ps at FF). The fix (``cb0d048``): the ECO's recipe removes the
flow's copy before the stamps are recorded. In the clone, that file was removed by hand,
as the fixed recipe does. The stamps then found the trim stale, and ran the trim and the
finishing stage again. The ECO's results were kept, and they are the ones that the fixed
recipe writes.

The trim in the build
---------------------

It gave the figures of the scratch trial, swap for swap::

    Before the threshold trim: setup 16.3 ps, hold -3.8 ps, slew violations 0, capacitance violations 0
    Port register skew before the swaps: 840 port registers of clk, worst +71.5 ps at u_sram_1/enable_q$_SDFF_PN0_, 2 beyond 62.5 ps
    Port register skew after round 2 (1 buffers): 840 port registers of clk, worst +56.0 ps at u_sram_1/enable_q$_SDFF_PN0_, 0 beyond 62.5 ps
    Cells swapped to a slower threshold for hold: 4; setup 16.3 ps, hold 1.2 ps
    After the threshold trim: setup 16.3 ps, hold 1.2 ps, slew violations 0, capacitance violations 0

The trim took under a minute, and the finishing stage 4 minutes.

Twelfth sign-off run: SIGNOFF PASS
----------------------------------

``signoff run signoff/bamberg_mxu.toml -j 8 --record`` in the clone, 34 minutes (DRC
2,074 s)::

    SIGNOFF PASS bamberg_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3849.7 wire_length_um=4.6679e+05 power_mw=184.37 period_ns=1.25 setup_slack_ns=0.016602 hold_slack_ns=0.0012 ...

The figures, against the ninth run's (the one main held until now):

.. list-table::
   :header-rows: 1

   * - item
     - twelfth run
     - ninth run
   * - setup at SS, TT, FF (ps)
     - +16.6, +218.3, +299.1
     - +25.8, +219.1, +301.7
   * - hold at SS, TT, FF (ps)
     - +22.7, +11.0, +1.2
     - +25.6, +14.6, +1.4
   * - worst hold endpoint at FF
     - ``u_load/g_slot[0].data[168]`` to ``u_sram_2/data_q[40]``
     - from ``rst_n``
   * - port skew at SS, TT, FF (ps, at most 62.5)
     - 56.0, 53.8, 55.0
     - 58.9, 52.5, 55.1
   * - clock slew at TT (ps, at most 60)
     - 54.537
     - 59.855
   * - data slew at SS (ps, at most 320)
     - 291.8
     - 318.2
   * - IR drop VDD, VSS
     - 1.20%, 1.46%
     - 1.29%, 1.56%
   * - power at TT
     - 184.4 mW
     - 184.6 mW

DRC, LVS, routing, gate-level bench (20 of 20), ``sdc`` (21 of 21, with the derate on the
tile's view), levels and the rest passed. ``--record`` wrote the figures to
``runs/signoff.csv``. The tile was not built again, and its sign-off stands
(``2026-12-22-third-build.rst``).

The project's own checks on the twelfth run
-------------------------------------------

In the clone, on the twelfth run's netlists and SPEFs:

- ``make view-margin``: PASS. SS: 144 endpoints, excess at most 15.1 ps, worst flat
  slack +59.4 ps. FF: excess at most 6.7 ps, worst flat slack +17.2 ps. The view-margin
  miss of the ninth run's layout (29.0 ps at SS) is gone on the signed-off layout.
- ``make flat-timing FLAT_OPTIONS=--require-met``: every figure met. Whole design: setup
  +4.7 ps at SS (``rst_n`` to ``u_gather/res_last``), hold +25.2 ps at SS and +1.2 ps at
  FF. Tile boundaries: operand setup +537.2 ps, hold at FF +20.1 ps or more. The flat
  session counts the port budgets from the mean over every register, the tiles'
  included. That mean is 8.8 ps later at SS than the top registers' own mean, so
  ``rst_n`` reads less setup here than in sign-off (+16.6 ps).
- ``make scan-shift-top``: SCAN SHIFT PASS, 17 chains.
- ``make top-check``: PASS.
- ``make top-pictures``: each picture is byte for byte the committed one. The routed
  picture equals the tenth run's, since threshold swaps do not show at that scale.

Not run on this layout: ``make views`` and a ``make signoff`` from a clean checkout. The
clean rebuild of ``2026-12-23-clean-signoff.rst`` was of the ninth run's flow.

What is left
------------

- In the twelfth run, hold at FF was +1.2 ps (in sign-off and in flat timing), at an SRAM
  data register, under the trim's 3 ps margin; the next section gives the cause and the
  thirteenth run. Port skew has 6.5 ps of room, clock slew 5.5 ps and data slew 28.2 ps.
- The ECO still judges its own changes before their route. The trim mends only what
  swaps can mend; a miss beyond that would show in sign-off.
- The ECO's route met DRT-1231 in both builds of this layout, at the same pin, and the
  second attempt routed clean both times.

Thirteenth sign-off run: the trim's hold margin, SIGNOFF PASS
-------------------------------------------------------------

The twelfth run's worst hold at FF (+1.2 ps at ``u_sram_2/data_q[40]``) lay under the
trim's 3 ps margin, though its path holds cells with slower twins: ``place6820``
(``BUFx3`` LVT) and the launch register ``u_load/g_slot[0].data[168]`` (LVT), read in a
scratch ``sta`` session on the twelfth run's netlist. The trim's hold swap
(``hold_swap.tcl``) scaled the endpoint's slack from ``get_property``, which is already in
the SDC's unit (ps), once more as if it were in seconds. A negative slack stayed negative,
so the four endpoints that missed were mended, but a positive one read as far above the
margin and was never tried: the trim worked to 0 ps, not 3. Commit ``f2eaaab`` compares
the slack as it is given.

In the clone, ``make top-final`` ran the trim and the finishing stage again (the stamps
found the trim's script changed and kept every earlier stage)::

    Cells swapped to a slower threshold for hold: 11; setup 16.3 ps, hold 3.1 ps
    After the threshold trim: setup 16.3 ps, hold 3.1 ps, slew violations 0, capacitance violations 0

The seven more swaps: ``place6820`` and ``place6792`` to RVT, four ``u_load`` slot
registers to RVT, and ``u_network/_4630_`` (``OA21x2``) from SLVT to LVT.

``signoff run signoff/bamberg_mxu.toml -j 8 --record``, 34 minutes::

    SIGNOFF PASS bamberg_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3849.7 wire_length_um=4.6679e+05 power_mw=184.37 period_ns=1.25 setup_slack_ns=0.016602 hold_slack_ns=0.003144 ...

Hold at FF is +3.1 ps, from ``u_network/tile_drain_column[6]`` to the scan input of
``u_gather/gather_data[1]``. Every other figure of the table above came out the same as
in the twelfth run: the swaps do not reach a path that those figures name.

On the thirteenth run's netlists and SPEFs, in the clone: ``make view-margin`` PASS (the
same figures as above), ``make flat-timing FLAT_OPTIONS=--require-met`` every figure met
(whole-design hold at FF +3.1 ps, the rest unchanged), ``make scan-shift-top`` PASS with
17 chains, ``make top-check`` PASS (SLVT 2,749 of 23,941 top cells), and the pictures of
``make top-pictures`` are byte for byte the committed ones. ``make views`` was started
on the twelfth run's layout and stopped when the trim was run again. On the thirteenth
run's layout it completed (every stage current, views of both levels and their checksums
in ``build/views``).
