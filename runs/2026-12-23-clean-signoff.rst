``make signoff`` in one go from a clean checkout
================================================

``make signoff`` rebuilt both levels from an empty build folder to GDS, ran ``signoff``
in full on the tile and then on the top, and ran the project's own checks, in one
command, on a fresh clone of commit ``ba988ec``. It ended with exit code 0 after 204.6
minutes, and both levels say **SIGNOFF PASS**. Both layouts came out identical to the
signed-off ones of the ninth run.

How it was run
--------------

``git clone`` of the repository into a folder beside the machine's copy of the locked
limits (so that ``lock`` is compared), no ``build`` folder, then ``time make signoff``
with the default ``SIGNOFF_JOBS`` of 8. Nothing else ran on the machine except short
single-thread ``sta`` and OpenROAD sessions of the view margin record, and the CI
command once.

A first attempt, at commit ``c5bc000``, was stopped in the top's global route. The
tile had rebuilt and passed, but the top's logs showed 12 threads from floorplan on,
where the signed-off build had 4: ``top-route`` asked ORFS for the filled routed
database, and ORFS built every earlier stage in that same call on the router's thread
count. Placement results depend on the thread count, so that build would not have been
the signed-off one. Commit ``ba988ec`` makes each top stage target ask for the one before
it (``flow/bamberg_mxu.mk``), so each stage goes to ORFS on its own thread count: 4, and
12 for detailed route and the ECO.

Times
-----

=====================================================  ========  ==========
step                                                   minutes   clock
=====================================================  ========  ==========
tile, synthesis to views (8 threads)                   27        01:55-02:22
tile sign-off (``-j 8``)                               5         02:22-02:27
top, synthesis to global route (4 threads)             35        02:27-03:02
top, detailed route (12 threads)                       34        03:02-03:36
top, routed ECO (12 threads)                           35        03:36-04:11
top, fill, GDS and final report                        4         04:11-04:15
top sign-off (``-j 8``; ``drc`` 2,083 s of it)         35        04:15-04:50
own checks: reset, floorplan, scan shift, flat timing  30        04:50-05:20
=====================================================  ========  ==========

Results
-------

::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bamberg_mxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... setup_slack_ns=0.025783 hold_slack_ns=0.001382 timed_endpoints=25710 ... (top)
    figures: ... setup_slack_ns=0.078509 hold_slack_ns=0.014758 timed_endpoints=11400 ... (tile)
    RESET XCHECK PASS core_checks=1244 ring_checks=311
    check_floorplan: PASS
    check_top: PASS
    SCAN SHIFT PASS mxu_tile chains=4
    SCAN SHIFT PASS bamberg_mxu chains=17
    flat timing: design setup SS 0.0204, hold SS 0.0256, hold FF 0.0043 ns; every figure met

``lock`` passed at both levels. ``record`` passed at both levels: it compared the
figures with those that the ninth run wrote to ``runs/signoff.csv``, where that run,
which wrote them, counted it as not applicable (hence 30 passed against 29). The flat
timing equals that of ``runs/2026-12-22-top-eco-signoff-pass.rst``.

Same layouts
------------

Compared with the signed-off build of the machine's working copy:

- ``6_final.v`` of both levels and the tile's views (LEF, Liberty) are byte for byte
  the same.
- ``6_final.spef`` of both levels is the same except for its ``*DATE`` line.
- ``6_final.gds`` of both levels has the same SHA-256 once the dates in its BGNLIB and
  BGNSTR records are set to zero; nothing else differs.
- The top's ORFS logs give the same figures stage by stage (placement, tree, global
  route overflow and wire length, detailed route violations). ``1_2_yosys.v`` differs
  only in its source attributes, which name the clone's folder. The ``.odb`` files
  differ too; where, was not looked into.

So the signed-off layouts rebuild from the committed files, on this machine's tools
and thread counts.
