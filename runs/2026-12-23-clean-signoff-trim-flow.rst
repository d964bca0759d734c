``make signoff`` from a clean checkout on the current flow
==========================================================

We ran ``make signoff`` once more from an empty build folder, this time on the flow of
the thirteenth sign-off run: the early derate on the tile's view, the ECO's routing
sessions and the threshold trim. The machine was new, with no build folder from earlier
runs, so this run is the only build of the signed-off layout on it. The checkout was
commit ``e700e17`` with no local change, and ``build`` was a link to an empty folder.
The command ended with exit code 0 after 4:10 h. Both levels say **SIGNOFF PASS**, every
own check passed, and every figure that ``runs/signoff.csv`` records came out the same
as in the thirteenth run.

Times
-----

=====================================================  ========  ==========
step                                                   minutes   clock
=====================================================  ========  ==========
tile, synthesis to views and sign-off (8 threads)      51        17:38-18:28
top, synthesis to global route (4 threads)             35        18:28-19:03
top, detailed route (12 threads)                       34        19:03-19:37
top, ECO session and extraction                        2         19:37-19:39
top, ECO route attempt 1 (stopped, DRT-1231)           26        19:39-20:05
top, ECO route attempt 2 (0 violations)                30        20:05-20:35
top, threshold trim, fill, GDS and final report        5         20:35-20:40
top sign-off (``-j 8``; ``drc`` 2,163 s of it)         36        20:40-21:16
own checks: reset, floorplan, scan shift, flat timing  32        21:16-21:48
=====================================================  ========  ==========

The tile took 51 minutes against 32 in the first clean run, and the ECO's second route
attempt 30 against 21 to 25, most likely because the design-review fault runs and a CI
run shared the machine during those steps. Placement and routing results do not depend on the load,
only on the thread counts, which the flow pins.

What the flow printed
---------------------

The ECO's skew repair ended at the same worst port register skew (55.3 ps) as in the
tenth to thirteenth builds, and the trim read the thirteenth run's figures again::

    Before the ECO: setup 45.6 ps, hold -20.4 ps, slew violations 56, capacitance violations 0
    Port register skew after round 2 (1 buffers): 840 port registers of clk, worst +55.3 ps
    [ERROR FLW-0355] The router stopped at u_gather/res_data\[127\]$_DFF_P_/D, which had no
        access point in a router window; its net u_gather/_00159_ is routed again in full
        in the next attempt.
    ECO route attempt 1 stopped at a pin without an access point; trying again.
    Before the threshold trim: setup 16.3 ps, hold -3.8 ps, slew violations 0, capacitance violations 0
    After the threshold trim: setup 16.3 ps, hold 3.1 ps, slew violations 0, capacitance violations 0

The router stopped at the same pin in the same first attempt as in the twelfth and
thirteenth builds, and the second attempt routed it from its guide.

Results
-------

::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bamberg_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... setup_slack_ns=0.016602 hold_slack_ns=0.003144 timed_endpoints=25710 ... (top)
    figures: ... setup_slack_ns=0.078509 hold_slack_ns=0.014758 timed_endpoints=11400 ... (tile)
    RESET XCHECK PASS core_checks=1244 ring_checks=311
    check_floorplan: PASS
    check_top: PASS
    SCAN SHIFT PASS mxu_tile chains=4
    SCAN SHIFT PASS bamberg_mxu chains=17
    flat timing: design setup SS 0.0047, hold SS 0.0252, hold FF 0.0031 ns; operand setup
        0.5372 at u_tile_11, operand hold FF 0.0201 at u_tile_6; every figure met

``record`` passed at both levels. We also compared every figure of the two reports with
``runs/signoff.csv`` to five significant digits: all 13 of the tile's and all 14 of the
top's are equal. The top's items give the thirteenth run's figures again: setup +16.6 ps
at SS, hold +22.7 ps at SS and +3.1 ps at FF, port skew 56.0 ps at SS, 53.8 ps at TT and
55.0 ps at FF, clock slew 54.537 ps, data slew 291.8 ps, capacitance 11.67 fF, drop 1.20%
on VDD and 1.46% on VSS at 184.4 mW.

The top's four pictures (floorplan, placed units, placed density, routed), made again by
``make top-pictures`` from this build, are byte for byte the committed ones. The tile's
pictures in ``runs/`` were 500-pixel copies, not the 1600-pixel output of ``make
tile-pictures``, so they could not be compared byte for byte. The script's own output
from this build replaces them; viewed side by side, the two show the same layout. Flat timing gives the thirteenth run's
figures again. ``make view-margin`` passes with the same excess as before, at most 15.1 ps
at SS and 6.7 ps at FF, and ``make views`` completed on this build.

Sign-off with the design review faults
--------------------------------------

Commit ``6ebb123`` adds the design review's eleven RTL faults to the configurations
(``doc/design_review.rst``). We then ran ``signoff`` in full on both levels of this same
build, at that commit, each into a folder of its own::

    PASS  faults       3 of 3 items passed, 56 s
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals
    PASS  faults       8 of 8 items passed, 78 s
    SIGNOFF PASS bamberg_mxu: 31 passed; not applicable: frozen, antenna, rebuilt

The figures are those of the clean run. Every fault was caught by the bench run that the
review names for it, with the review's own failing case where it gives one (R1 gives
0x00 for 0x52, C3 gives 0x00 for 0xA8).

Not compared
------------

The thirteenth run's build was on the machine that this one replaced, so its netlists,
SPEFs and GDS files could not be compared byte for byte, as the first clean run's were.
The evidence that the layouts are the same is the equal figures above and the pictures.
