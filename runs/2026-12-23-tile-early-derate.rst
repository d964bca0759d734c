Early derate on the tile's view: top rebuilt, tenth sign-off run FAIL
=====================================================================

``make view-margin`` had found that the tile's timing views read 22.3 to 29.0 ps more
hold than flat timing at SS on the top registers that tile outputs feed, beyond the
20 ps that the top's routed ECO gives those paths (``2026-12-23-view-margin.rst``). The
view holds one delay table for each arc, which follows the tile's late path, and the
top's hold check read the early path from it. This record covers a fix in the top's
constraints, the top built again with it, and that build's sign-off run (the tenth),
which failed. The fix and the flow change below are on the branch ``tile-early-derate``
(commits ``848c29e`` to ``ffa471b``); main keeps the ninth run's constraints, flow and
sign-off.

The change
----------

``constraints/bamberg_mxu.func.sdc`` and ``constraints/bamberg_mxu.shift.sdc`` on the
branch derate the early cell delays of the tile's view by 0.90 in place of 0.95. Late
delays keep 1.05. The derate is set on the view's library cell (``get_lib_cells
*/mxu_tile``), and only when that cell is loaded. A first version set it on the
``u_tile_*`` instances; in a flat session (the tiles as netlists) OpenSTA applied it to
every cell inside those hierarchical instances, and ``make view-margin`` read flat hold
up to 1.7 ps lower than before on the same netlists (0.8 ps at
``u_gather/gather_data[0]``, FF). With the library cell, both flat sessions gave the
figures of the ninth run's record, endpoint for endpoint.

``make view-margin`` with the branch's SDC on the ninth sign-off run's netlists::

    SS: 144 endpoints (96 found one way only); excess min 7.3, median 11.5, max 15.0; worst flat slack 41.2
    FF: 144 endpoints (96 found one way only); excess min 3.9, median 6.1, max 6.8; worst flat slack 7.3
    view_margin: PASS

So the constraint meets its purpose on the layout it was sized on. It makes the top's own
timing of paths from the tiles more pessimistic on hold; setup reads the late delays and
does not change. Since it changes the top's constraints, every top stage was built again;
the tile was not.

The build
---------

In a clone of the repository beside the machine's copy of the locked limits, whose build
folder held the results of ``2026-12-23-clean-signoff.rst``, ``make top-final`` on the
branch. The stage stamps kept the tile and rebuilt the top from synthesis.

- Synthesis to placement: 7 minutes (4 threads). Tree: the hold repair inserted 831
  buffers (818 in the ninth run's build).
- Global route: the hold repair inserted 52 buffers, and 18 delay cells followed; setup
  +15.4 ps and hold +7.7 ps after them (ninth: +9.5 and +9.8). Detailed route: 0
  violations.
- Routed ECO: before it, setup +45.6 ps and hold -20.4 ps in the ECO's own timing (ninth:
  +31.6 and -35.5). It inserted 166 hold buffers, 104 delay cells, and 2 delay cells on
  paths from the tiles (ninth: 3); 568 nets changed.

The ECO's route stopped once
----------------------------

The first ECO of this build stopped in its incremental route, in the third iteration::

    [ERROR DRT-1231] Pin u_gather/res_data\[127\]$_DFF_P_/D does not have access point

The flop was neither moved nor resized, and its net ``u_gather/_00159_`` kept its old
wire. In the router's source, this error is raised when a net's terminal lies in a router
window that holds none of that terminal's access points. The router's own full route had
not met this case on the same layout.

On the branch, the ECO's routing runs in sessions of its own on a database that the
repairs write (``flow/bamberg_mxu/eco_route.tcl``, called from ``flow/bamberg_mxu.mk``). An
attempt that stops on this error names the pin's net in ``5_4_eco_reroute.txt`` and fails.
The next attempt starts from the same database and removes that net's wire as well, so the
net is routed from its guide. At most four attempts are made, and any other error ends the
stage. The path was tried first with a stand-in router call that raised this error on the
repairs' database: the session listed ``u_gather/_00159_`` and failed with ``FLW-0355``. In
the build, attempt 1 stopped at the same pin in the same iteration (the route on 12
threads repeated exactly). Attempt 2 finished with 0 violations. Each attempt took 21 to
28 minutes.

A first try of that stage failed at once on a Tcl quoting error in the new script (the
router's command went to ``tee`` as a brace word). The loop ended there without another
attempt, because the list had not grown.

Sign-off of the tenth run: FAIL
-------------------------------

``signoff run signoff/bamberg_mxu.toml -j 8 --record`` in the clone, 34 minutes::

    FAIL  slack        34 of 36 items passed
    FAIL  clocks       14 of 16 items passed
    SIGNOFF FAIL bamberg_mxu (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3849.7 wire_length_um=4.6679e+05 power_mw=184.35 ... setup_slack_ns=0.016627 hold_slack_ns=-0.003849 ...

The items that failed:

- ``hold/func/FF`` and ``hold/shift/FF``: -3.8 ps, ``u_load/g_slot[1].data[161]`` to
  ``u_sram_2/data_q[33]``; 4 of 12,652 endpoints miss, by 5.8 ps in all. The four
  endpoints are ``data_q`` registers of ``u_sram_2`` and ``u_sram_6``. The ECO's timing
  before its route had them met (hold +5.1 ps worst), and its timing after the route gave
  the same -3.85 ps. The path's last net (``place6813`` to the ``data_q[33]`` flop) has
  72.9 ps of slew and 19.5 ps of wire delay at FF. The capture clock reaches the flop
  89 ps later than the launch clock. The derate on the tile's view does not reach this
  path, which starts and ends at top registers.
- ``port_skew/func/SS/clk`` and ``port_skew/func/TT/clk``: 71.5 ps at SS and 64.2 ps at
  TT against 62.5 ps, at ``u_sram_1/enable_q`` (2 of 840 port registers). The ECO's port
  skew repair had read 55.3 ps as the worst, at another register, and did not name this
  one. The global route's delay cells had left its hold at 7.7 ps because its setup had
  less than 150 ps.

A scratch ``sta`` session on the tenth run's netlist and SPEF at SS puts that register's
clock at 603.1 ps. Between the output of ``clkbuf_4_0_0_clk_regs`` and its leaf buffer,
the clock passes ``eco_clock_014115``, the buffer that the ECO's clock-net slew repair
hung 9 sinks on, and that stage takes 105.4 ps. The ninth run's ECO put such a buffer at
the same place (``eco_clock_014373``). Why the ECO read this register inside the limit
and sign-off did not was not traced further. Everything
else passed: setup +16.6 ps at SS, clock slew 54.5 ps at TT (ninth run 59.855), data slew
291.8 ps at SS (ninth 318.2), DRC, LVS, routing, IR, power and levels. The ``sdc`` check
passed with the new derate (21 of 21 items). ``make top-check`` passed on this layout.

What this leaves
----------------

The tenth build is not signed off, so the constraint change and the ECO's new routing
sessions did not go to main: main's committed files rebuild the ninth run's signed-off
layouts (``2026-12-23-clean-signoff.rst``), and the view margin miss stays listed in the
README. The next build on the branch needs a fix for the two misses above. A further ECO
pass on the routed database, timed after the route, would be one way. It was not made,
since with a rebuild and sign-off it would not have ended within this session.

The DRT-1231 stop is a weakness of main's ECO as well. Main's ECO routes in one session
and has no second attempt, and it did not meet the error on the ninth run's layout. It is
listed in the README.

View margin on the tenth run's netlists
---------------------------------------

``make view-margin`` in the clone on the tenth run's netlists and SPEFs, with the
branch's SDC::

    SS: 144 endpoints (96 found one way only); excess min 6.8, median 11.2, max 15.1; worst flat slack 59.4
    FF: 144 endpoints (96 found one way only); excess min 3.6, median 6.0, max 6.7; worst flat slack 17.2
    view_margin: PASS

On the rebuilt top, too, the views stay within the ECO's 20 ps of flat timing. The least
flat hold of those endpoints rose from +7.3 to +17.2 ps at FF. Flat timing of the whole
tenth-run design (``make flat-timing``) was not run, since the run had already failed
sign-off.

Pictures
--------

The placement pictures drawn from this build (``make top-pictures``) are byte for byte
those of the ninth run, since the placement did not change. The routed one is
``bamberg_mxu_routed_tenth.png``.
