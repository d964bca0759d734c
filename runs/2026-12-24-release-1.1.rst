Release 1.1
===========

Release 1.1 keeps release 1.0's layout and mends its hand-off views: the block's Liberty
views read optimistic at the ports, its LEF blocked the notch and covered every pin, its
SDCs needed the sign-off installation, and the GDS, SPEF and report headers carried the
build's date and folders. Only ``make views``, its scripts and the top's view step
(``flow/bamberg_mxu/write_views.tcl``, which is no input of any flow stage) changed.

Release run
-----------

::

    git clone <repository> rel11_clone && cd rel11_clone     # at 24e5771, no local change
    ln -s <build folder> build
    make release > release.log 2>&1                           # 16:39:41 to 18:36:40 UTC

The build folder held the flow's stages from a clean build of commit ``6917263`` (release
1.0's build inputs), made with ``make tile-views`` and ``make top-final`` from a clean
checkout with an empty build folder at the same path, 14:07 to 16:39 UTC (a first call that
asked for both targets in one ``make`` stopped at once, because the top reads the tile's
abstract, which did not exist yet). Between
``6917263`` and ``24e5771`` no input of a flow stage changed, and the stage stamps said so
in the release run: ``stage_stamps: every stage is current`` at both levels, and no stage
ran. ``make release`` then ran ``signoff run --release`` at both levels, the own checks and
``make views`` in full, so the release run did not build the layout itself. It ended with exit code 0 after 1:57 h.

Both levels say **SIGNOFF PASS** with ``--release``: the tile with 29 checks and the top
with 31, the lock (2 of 2 files at both levels), the record (15 of 15 figures at the tile,
16 of 16 at the top), the design review's faults (3 of 3 and 8 of 8), the outline goals and,
at the top, the levels check included. Every figure in both ``report.json`` files equals
release 1.0's except ``rtl_simulation_s``. The own checks passed: the four-state reset
check (both resets, each alone), the tile's floorplan check and the top's check, the scan
shift through 4 chains of the tile and 17 of the top, and flat timing (every figure met).

=====================================================  ========  ==========
step                                                   minutes   clock
=====================================================  ========  ==========
stage stamps, tile's and top's flows kept              0         16:39
tile sign-off (``-j 8``)                               9         16:39-16:48
top sign-off (``-j 8``; ``drc`` 2,422 s of it)         42        16:48-17:30
own checks: reset, floorplan, scan shift, flat timing  40        17:30-18:10
``make views``                                         26        18:10-18:36
=====================================================  ========  ==========

The layout against release 1.0
------------------------------

Compared with release 1.0's hand-off files (``build/views`` of its release run):

- the routed netlists of both levels are equal byte for byte;
- the GDS and SPEF of both levels are equal byte for byte once release 1.0's dates are
  cleared by ``scripts/strip_dates.py`` (release 1.1's copies carry none);
- the tile's LEF and its three Liberty views are equal byte for byte;
- the top's raw ``func`` models from ``write_timing_model`` equal release 1.0's block views
  apart from the library name, and its abstract LEF before ``scripts/block_lef.py`` equals
  release 1.0's LEF.

Not compared: the flows' logs and reports, the sign-off runs' own folders, and the
checksums of release 1.0's GDS and SPEF, which differ by their dates only.

Block timing views
------------------

``write_timing_model`` leaves the SDC's derates out while it writes, gives each output one
clock-to-output table from the late path, and measures input checks without derates. The
chip's derates then act on the view's arcs only. So the views read more slack than flat
timing at the ports. In shift mode, with the scan enable timed as data, the raw model also
lacks every path from ``scan_en`` into the tiles, whose own views are written in
functional mode, and read its setup 1,341.7 ps optimistic at SS.

The hand-off views are made from the raw models by measurement. ``make block-margin`` times
each port in a context of one register, with the SDC's driving cell and load, once with the
views and once flat with the routed netlists and SPEFs, at SS, TT and FF. The generator
(``scripts/block_views.py``) adds each port's setup excess and 0.1 ps to its setup arcs and
its late clock-to-output tables, and its hold excess to its hold arcs and, with the other
sign, to its early clock-to-output tables, each delay shift divided by the derate that acts
on it. A second pass adds what the first left. A first trial with one pass left three
result outputs at +0.1 to +0.2 ps of hold at FF, whose view slack moved by 14.6 ps for a
shift of 14.9 ps. The cause was not found, and the second pass takes it out.

Worst excess over all ports, in ps (view slack less flat slack; positive is optimistic), in
the release run (``bamberg_mxu/block_margin_*_raw.txt`` for the raw models,
``block_margin_func.txt`` and ``block_margin_shift.txt`` for the hand-off views):

==========  ======================  ===============  =====================  ================
check       raw ``func``            hand-off         raw ``shift``          hand-off
                                    ``func``                                ``shift``
==========  ======================  ===============  =====================  ================
setup SS    88.9 (``scan_in[10]``)  -0.1             1,341.7 (``scan_en``)  -0.1
setup TT    77.1 (``scan_in[10]``)  -0.1             1,093.9 (``scan_en``)  -0.1
setup FF    63.6 (``scan_in[10]``)  -0.1             947.2 (``scan_en``)    -0.1
hold SS     70.3 (``scan_in[8]``)   -0.1             70.3 (``scan_in[8]``)  -0.1
hold TT     47.1 (``scan_in[8]``)   -0.1             47.1 (``scan_in[8]``)  -0.1
hold FF     34.7 (``scan_in[8]``)   -0.1             34.7 (``scan_in[8]``)  -0.1
==========  ======================  ===============  =====================  ================

On functional ports alone the raw ``func`` models read up to 45.2 ps of setup at SS
(``rst_n``), 49.2 ps of hold at SS and 29.1 ps at FF (``res_ready``), release 1.0's
figures. With the hand-off views the worst and the median pessimism of every check is
0.1 ps in both modes (474 ports timed in ``func``, 475 in ``shift`` with ``scan_en``), and
no port reads more than 30 ps less slack than flat. Both final runs of ``make
block-margin`` say ``PASS: no port reads more than 0.0 ps more slack with the views than
flat``.

``make block-margin`` on release 1.0's views (measured on the release 1.0 build before this
run, with the script of this release) failed::

    FAIL: setup SS cmd_ready reads 6.6 ps more slack with the view than flat
    FAIL: setup SS cmd_valid reads 40.2 ps more slack with the view than flat
    ...
    block_margin: FAIL, 2753 port paths read optimistic with the views

Release 1.0 wrote no shift-mode views.

LEF
---

``write_abstract_lef -bloat_occupied_layers`` gave one obstruction over the whole die on
every layer, the notch included, and on M4 and M5 over every signal pin.
``scripts/block_lef.py`` rewrites the obstructions: two rectangles cover the L on each of
the 16 layers that the abstract obstructs, the notch stays free, and each pin is cleared on
its own layer by the layer's widest spacing in the technology LEF, out to the edge that it
sits on. ``scripts/check_block_lef.py`` reads the written LEF. On release 1.0's LEF it
failed::

    FAULT notch: obstruction LVTN (0 0 520.08 346.72) enters the notch (260.04 173.36 520.08 346.72)
    FAULT pin: pin clk M5 (257.856 0 257.88 0.192) lies under obstruction (0 0 520.08 346.72)
    FAULT result: result pin res_data[0] cannot be reached from the notch: M5 (262.896 173.168 262.92 173.36) is cut off from the notch by obstruction (0 0 520.08 346.72)
    FAIL: obstructions in the notch 16, pin shapes under obstructions 855, result pins not reachable 131 of 131

In the release run (``bamberg_mxu/lef_check.txt``)::

    bamberg_mxu.lef: MACRO bamberg_mxu, notch (260.04 173.36 520.08 346.72) free on 16 layers
    obstructions: LVTN 2, LVTP 2, RVTN 2, RVTP 2, SLVTN 2, SLVTP 2, M1 123, M2 123, M3 2, M4 113, M5 328, M6 2, M7 2, M8 28, M9 56, Pad 2
    pins checked: 499 (855 shapes)
    result pins reachable from the notch: 131 of 131
    PASS

OpenROAD reads the written LEF after the kit's technology LEF without a warning (a
scratch session on the same file before the release run).

The Liberty views give the block's area as its footprint, the L's 135,241.6 um², in place
of the 64,757.7 um² sum of its cells.

SDC
---

Release 1.0 handed off the project's SDCs, which source the sign-off installation's
procedure for their port budgets. ``scripts/handoff_sdc.py`` resolves them as sign-off does
on the routed design and writes them back with ``write_sdc``, one file for each level, mode
and corner, because sign-off's reference register for the port budgets differs between
corners. ``scripts/sdc_check.py`` times both levels at SS and FF in both modes, once with
the project's SDC and once with the hand-off SDC in a session where the procedure is not
defined, and compares the worst setup and hold slack of every clock and path group. In the
release run all 80 groups were equal within 0.01 ps (``bamberg_mxu/sdc_check.txt``). With
one input delay of each hand-off SDC raised by 10 ns (``--mutate``, a scratch run on the
release 1.0 build) it failed::

    mxu_tile    func   SS     setup  inputs to registers   clk           107.4522   -9875.2979  DIFFERS
    mxu_tile    shift  SS     setup  inputs to registers   clk          5757.4523   -4225.2983  DIFFERS
    sdc_check: FAIL, 2 differences

Dates and paths
---------------

The GDS and SPEF copies in ``build/views`` are written by ``scripts/strip_dates.py``, with
the GDS's ``BGNLIB`` and ``BGNSTR`` dates set to zero and the SPEF's ``*DATE`` empty. The
script parses every record and fails on a malformed stream. The reports name their inputs
relative to the checkout or the build folder.

What was not checked
--------------------

- The views are measured in one context: each input driven by BUFx4 from a register on
  the port's clock, each output captured by a register with the SDC's load. At other
  drives and loads the shifted tables keep ``write_timing_model``'s load dependence, and
  no other context was timed.
- In shift mode ``scan_en`` is launched on ``clk``. Its arcs to ``ring_clk`` are not
  measured, and the generator moves them only towards pessimism.
- The LEF's Pad-layer obstruction is not cut over the M9 supply pins.
- ``make view-margin`` (the tile's views) was not run again, because the tile's views and
  the top's layout are release 1.0's.
