Release 1.0
===========

Release 1.0 is the build of commit ``5ee83cb`` that ``make release`` made in one go from
a clean checkout of that commit, with ``build`` a link to an empty folder. ``make release``
runs ``make signoff`` with ``signoff run --release`` at both levels, where nothing may be
open and the figures are compared with the committed ``runs/signoff.csv``, and then ``make
views``. The command ended with exit code 0 after 4:01 h. Both levels say **SIGNOFF
PASS** with ``--release``, every own check passed, and ``make views`` wrote every hand-off
file.

Commands
--------

::

    git clone <repository> release && cd release     # at 5ee83cb, no local change
    ln -s <empty folder> build
    make release > release.log 2>&1                   # started 03:11:54 UTC, ended 07:12:55 UTC

The locked limits were reachable from the checkout, so ``signoff``'s ``lock`` check
compared the project's copies with them (2 of 2 files passed at both levels).

A first attempt failed
----------------------

The first attempt, from a clean checkout of ``d4c096c`` at 02:36 UTC, built the tile in
51 minutes and then stopped at its sign-off, before any check ran::

    signoff run signoff/mxu_tile.toml -j 8 --release --record --out build/signoff/mxu_tile
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make release`` had passed ``--record`` with ``--release``, which ``signoff`` refuses: a
release compares its figures with the committed record and cannot write it. Commit
``5ee83cb`` drops ``--record`` from ``make release``, and the release run started again
from a new clean checkout and an empty build folder.

While the release run went on, ``signoff run --release`` was tried on builds that already
existed, each into a folder of its own: on the first attempt's tile (SIGNOFF PASS, 28
checks; ``lock`` not applicable there, as the locked limits were not reachable from that
checkout) and
on the fifteenth sign-off run's top in the working copy (SIGNOFF PASS, 31 checks, ``record``
16 of 16). Neither is part of the release.

Times
-----

=====================================================  ========  ==========
step                                                   minutes   clock
=====================================================  ========  ==========
tile, synthesis to GDS and views (8 threads)           32        03:12-03:44
tile sign-off (``-j 8``)                               7         03:44-03:51
top, synthesis to global route (4 threads)             36        03:51-04:27
top, detailed route (12 threads)                       37        04:27-05:04
top, ECO session and extraction                        2         05:04-05:06
top, ECO route, one session (0 violations)             35        05:06-05:41
top, threshold trim, fill, GDS and final report        4         05:41-05:45
top sign-off (``-j 8``; ``drc`` 2,317 s of it)         40        05:45-06:26
own checks: reset, floorplan, scan shift, flat timing  32        06:26-06:57
``make views``                                         16        06:57-07:13
=====================================================  ========  ==========

What the flow printed
---------------------

The ECO and the trim read the fifteenth run's figures again, and the ECO's route found the
same five wires cut inside a pin and completed in one session::

    Before the ECO: setup 45.6 ps, hold -20.4 ps, slew violations 56, capacitance violations 0
    After the ECO: setup 1.9 ps, hold -3.8 ps, slew violations 0, capacitance violations 0
    Unchanged nets routed again from their guides, their wires cut inside a pin: 5
    [INFO DRT-0199]   Number of violations = 0.
    Before the threshold trim: setup 16.3 ps, hold -3.8 ps, slew violations 0, capacitance violations 0
    After the threshold trim: setup 16.3 ps, hold 3.1 ps, slew violations 0, capacitance violations 0

Verdicts
--------

::

    SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS bamberg_mxu: 31 passed; not applicable: frozen, antenna, rebuilt
    RESET XCHECK PASS core_checks=1244 ring_checks=311
    check_floorplan: PASS
    check_top: PASS
    SCAN SHIFT PASS mxu_tile chains=4
    SCAN SHIFT PASS bamberg_mxu chains=17
    flat timing: design setup SS 0.0047, hold SS 0.0250, hold FF 0.0031 ns; operand setup
        0.5372 at u_tile_11, operand hold FF 0.0201 at u_tile_6; every figure met

Both runs were ``--release`` runs: ``record`` passed (15 of 15 figures at the tile, 16 of 16
at the top), ``faults`` caught the design review's faults (3 of 3 and 8 of 8), and
``goals`` passed the frozen outline (the tile's die 5,879.8 um², the top's 180,322.1 um²).
Not applicable, with ``signoff``'s reasons: ``frozen`` (the configurations freeze nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed),
``macros`` at the tile (it holds none) and ``levels`` at the tile (it holds no hardened
block).

Figures
-------

Every figure in the two ``report.json`` files was compared with the fifteenth sign-off
run's, the run that the README gave before this release (``runs/2026-12-24-eco-route-cuts.rst``):
all 83 of the tile's and all 91 of the top's are equal except the RTL simulation time
(1.278 s against 1.325 s at the tile, 1.788 s against 1.672 s at the top). The README's
figures therefore stand as they were, now from this run:

================================================  ==================  ==================
figure                                            README (fifteenth)  release
================================================  ==================  ==================
tile setup at SS                                  +78.5 ps            +78.509 ps
tile hold at SS, FF                               +34.1, +14.8 ps     +34.103, +14.758 ps
tile static IR drop                               0.24%               0.2403%
tile routed utilization (signoff's figure)        -                   62.79%
tile cells: synthesis, placed                     24,880, 26,726      24,880, 26,726
tile power at TT                                  7.45 mW             7.451 mW
top setup at SS, TT, FF                           +16.6, +218.3,      +16.602, +218.329,
                                                  +299.1 ps           +299.073 ps
top hold at SS, TT, FF                            +22.7, +11.0,       +22.714, +10.976,
                                                  +3.1 ps             +3.142 ps
top port skew                                     56.0 ps             55.99 ps
top clock slew                                    54.5 ps             54.537 ps
top static IR drop                                1.46% (VSS)         1.4607%
top power at TT                                   184.4 mW            184.374 mW
top DRC, router violations                        0, 0                0, 0
top die area                                      180,322 um²         180,322.14 um²
top cells: synthesis, placed                      14,926, 23,941      14,926, 23,941
top wire length                                   -                   466,794.9 um
bench, coverage, mutants                          pass, 100%, 100%    cycles_per_k 1.000;
                                                                      100%, 100%; 100%, 100%
================================================  ==================  ==================

The own checks give the fifteenth run's figures again. Flat timing of both routed netlists
(``scripts/flat_timing.py``, SS, TT and FF): setup +4.7 ps at SS, hold +25.0 ps at SS and
+3.1 ps at FF over the whole design; over the 16 instances, operand setup +537.2 ps
(``u_tile_11``), drain setup +542.5 ps (``u_tile_14``), operand hold +20.1 ps and drain
hold +20.8 ps at FF (``u_tile_6``, ``u_tile_15``). Insertion delay of ``clk`` over its
50,143 registers: mean 500.2, 390.8 and 330.0 ps at SS, TT and FF; of ``ring_clk`` over its
192: mean 164.7, 120.2 and 96.1 ps. The top check counts 2,749 SLVT cells of 451,557 (0.6%),
20 channels of 10.0 um, and every pin side, orientation and layer rule met; the tile check
gives 58.0% utilization at the floorplan. Scan shift passed through every chain: 4 chains of 706
flops each in the tile, and in the top chains of 3,133 (chain 0), 3,134 (1 to 15) and 192 (16).

``make view-margin``, run by hand on this build once its sign-off reports were written
(06:29 to 06:34, beside the own checks), passed
with the fifteenth run's figures: the tile's view reads hold at most 15.0 ps optimistic at
SS and 6.7 ps at FF, within the ECO's 20 ps. ``make top-pictures`` on this build, run after
it, gave the
committed floorplan and placement pictures byte for byte; the routed picture in ``runs/``
was the twelfth run's, and this build's replaces it, with a small copy at 1 um a pixel for
the README.

The layouts are the same as the fifteenth run's: ``6_final.v`` of both levels is the same
byte for byte, ``6_final.spef`` is the same except for its ``*DATE`` line, and
``6_final.gds`` has the same SHA-256 once the dates in its BGNLIB and BGNSTR records are
set to zero. The databases (``6_final.odb``) differ byte for byte; their content was not
compared further.

Hand-off files
--------------

``make views`` wrote into ``build/views`` (``COMMIT`` gives ``5ee83cb``, and ``SHA256SUMS``
the checksum of every file):

- ``mxu_tile/``: ``mxu_tile.gds``, ``mxu_tile.lef``, ``mxu_tile_slow.lib``,
  ``mxu_tile_typical.lib``, ``mxu_tile_fast.lib``, ``mxu_tile.v`` (routed netlist),
  ``mxu_tile.spef``, ``mxu_tile.func.sdc``, ``mxu_tile.shift.sdc``;
- ``bamberg_mxu/``: the same nine views of the top, and the block's reports
  ``instance_slack.txt`` and ``.csv``, ``clock_insertion.txt``, ``result_pins.txt``,
  ``scan_chains.txt``, ``block_margin.txt`` and ``.csv``.

Against the views that ``make views`` wrote on the fifteenth run's build, the Liberty
views, LEFs, netlists and SDCs of both levels are the same byte for byte, and the GDS and
SPEF files differ only in their dates as above. The seven reports are the same once the
paths of the two build folders are set aside, except the block margin's run time (14.3
minutes against 13.8). The margins that the block's views need are therefore those of the
integration notes: 46 ps of setup at SS, 50 ps of hold at SS and 30 ps at FF on functional
ports, and 89, 71 and 35 ps on scan ports.

The release build's reports are committed in ``runs/handoff/`` with ``SHA256SUMS`` and
``COMMIT``: the per-instance slack report, the clock insertion delay, the result-pin order,
the scan chains and the block margin.

Not checked
-----------

- The routed databases (``6_final.odb``) were not compared with the fifteenth run's beyond
  their byte checksums, which differ.
- ``signoff``'s ``lvs`` traces the GDS's metal and vias to the cells' pins and extracts no
  device, as the kit has no LVS deck, and ``antenna`` had nothing to judge, as the kit has
  no antenna rules (``signoff``'s own notes).
- The SRAMs' timing and power are estimates: a typical-only view derated by 10%, and 4 mW
  each beside the view's internal power.
- The tile's pictures were not made again from this build.
- The GDS was not read back into another tool beyond ``signoff``'s ``drc``, ``lvs`` and
  ``levels`` checks, which read it.
- CI (``.ci/run``) ran on a clean clone of ``5ee83cb`` with an empty HOME, beside ``make
  views``: it passed in 588 s.
