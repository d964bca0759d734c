==============================
bamberg-mxu integration notes
==============================

bamberg-mxu is delivered as a hardened L-shaped block that contains 16 instances of the
hardened ``mxu_tile`` and eight SRAM macros. The chip places eight of these blocks in each
compute core. These notes give what the chip team needs to place, connect and time it, as
measured on the signed-off layout. Ports and protocols are in the interface specification.
The figures come from the release 1.2 build. Both levels were built from an empty build
folder at commit ``b5451ce`` and signed off by ``signoff run --record``, and ``make views``
then wrote every file named here from that build's layouts (at commit ``c7af959``, whose flow
inputs are the same). ``make release`` has not yet run on this build. The build's reports
are also in ``runs/handoff/``.

Outline
=======

The block is a 520.08 x 346.72 um rectangle less its northeast quarter, which the vector
unit occupies. The outline lies on a grid of 6 x 4 places of 86.68 um, the 76.68 um tile
and a 10 um channel.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - coordinates from the die origin (um)
   * - bounding rectangle
     - (0, 0) to (520.08, 346.72)
   * - notch (vector unit)
     - (260.04, 173.36) to (520.08, 346.72), free on every layer
   * - inner corner of the L
     - (260.04, 173.36)
   * - footprint (area in the Liberty views)
     - 135,241.6 um², the L, three quarters of the 180,322.1 um² rectangle

The LEF's ``SIZE`` is the bounding rectangle, because the kit's technology LEF defines no
overlap layer. The L is carried by the obstructions instead. On every layer that the block
uses, two rectangles cover the L and nothing covers the notch. Around each pin, signal and
supply, the obstruction on the pin's own layer is cut back by the layer's widest spacing in the
technology LEF (0.072 um on M4 and M5, 1.0 um on M8 and M9) and the cut runs out to the
edge that the pin sits on, so the result pins are reached from the notch on their own layer.
The chip's placement must therefore accept the vector unit inside the block's ``SIZE``
rectangle, in the notch. Over each M9 supply pin shape the obstructions on the layers above
(Pad, and V9 where the abstract has one) are cut back by that layer's widest spacing (3.0 um
on Pad, 0.057 um on V9), so the chip's grid can drop vias onto ``VDD`` and ``VSS`` from
above. Pad obstruction remains between the cuts, so a Pad strap cannot cross the L.

The block routes signals on M2 to M7, and its power grid uses M8 and M9 (``VDD`` and
``VSS`` pins on M9 in the LEF). The tiles route on M1 to M5 only, and the block routes over
them on M6 and M7.

Pins
====

Every signal pin is 0.192 um long, so its centre lies 0.096 um inside the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - pins
     - layer
     - position of the pin centres (um)
   * - ``ld_valid``, ``ld_ready``, ``ld_last``, ``ld_data[255:0]``
     - M5
     - south edge, x = 164.84 to 240.88
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[31:0]``
     - M5
     - south edge, x = 241.36 to 257.39
   * - ``clk``, ``rst_n``, ``scan_en``
     - M5
     - south edge, x = 257.87, 258.35 and 258.88
   * - ``scan_in``, ``scan_out`` of chains 0 to 3, 5 to 7, 10, 11, 15 and 16
     - M5
     - south edge, x = 259.88 to 269.53
   * - ``scan_in``, ``scan_out`` of chains 4, 8, 9, 12, 13 and 14
     - M4
     - west edge, y = 250.91 to 259.84
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - M4
     - west edge, y = 77.58 to 86.51
   * - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[63:0]``
     - M5
     - notch, horizontal inner edge (y = 173.36), x = 261.18 to 299.20
   * - ``res_data[127:64]``
     - M4
     - notch, vertical inner edge (x = 260.04), y = 174.49 to 210.78

The north and east edges carry no pins. The scan ports of the six chains that start in the
tiles beside the channel at y = 3p enter on the west edge beside that channel, because from
the south edge ``scan_in`` missed its input budget by up to 100 ps on the way to those tiles. Load and command signals are timed
with 600 ps outside the block (the L1 sits across the core), and result signals with
450 ps outside (the vector unit is adjacent).

Result pin order
================

The result pins lie in order along the two inner edges of the notch, starting at the inner
corner. Along the horizontal edge they run east: ``res_valid``, ``res_ready``, ``res_last``
and then ``res_data[0]`` to ``res_data[63]``. Along the vertical edge ``res_data[64]`` to
``res_data[127]`` run north. The pitch is 0.576 um throughout.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 10 27 27

   * - byte
     - bits
     - edge
     - layer
     - first bit (x, y)
     - last bit (x, y)
   * - 0
     - 0 to 7
     - horizontal
     - M5
     - (262.908, 173.264)
     - (266.940, 173.264)
   * - 1 to 6
     - 8 to 55
     - horizontal
     - M5
     - 4.608 um east of the byte before
     - 4.608 um east of the byte before
   * - 7
     - 56 to 63
     - horizontal
     - M5
     - (295.164, 173.264)
     - (299.196, 173.264)
   * - 8
     - 64 to 71
     - vertical
     - M4
     - (259.944, 174.492)
     - (259.944, 178.524)
   * - 9 to 14
     - 72 to 119
     - vertical
     - M4
     - 4.608 um north of the byte before
     - 4.608 um north of the byte before
   * - 15
     - 120 to 127
     - vertical
     - M4
     - (259.944, 206.748)
     - (259.944, 210.780)

The position of every bit is in ``bamberg_mxu/result_pins.txt`` of the views, which is
read from the routed database (``scripts/result_pins.py``), and in the LEF.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - signal
     - requirement
   * - ``clk``
     - core clock, 800 MHz (1.25 ns)
   * - ``ring_clk``
     - ring clock, 200 MHz (5.0 ns), asynchronous to ``clk``, the same clock as the
       neighbouring ring nodes
   * - ``rst_n``
     - synchronous to ``clk``, active low, held for at least 4 cycles
   * - ``ring_rst_n``
     - synchronous to ``ring_clk``, active low, held for at least 2 cycles
   * - ``scan_en``
     - low in functional mode, high for shift with both clocks at 10 ns

The block builds its own clock trees. The chip's tree must know their insertion delay, the
arrival of the rising edge at the registers' clock pins, measured from the clock pin of the
block in flat timing with the routed netlists and SPEFs (``bamberg_mxu/clock_insertion.txt``
of the views):

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 20 20 20

   * - clock
     - corner
     - registers
     - minimum (ps)
     - mean (ps)
     - maximum (ps)
   * - ``clk``
     - SS
     - 50,147
     - 373
     - 446
     - 479
   * - ``clk``
     - TT
     - 50,147
     - 289
     - 339
     - 371
   * - ``clk``
     - FF
     - 50,147
     - 238
     - 280
     - 312
   * - ``ring_clk``
     - SS
     - 193
     - 135
     - 139
     - 141
   * - ``ring_clk``
     - TT
     - 193
     - 96
     - 100
     - 103
   * - ``ring_clk``
     - FF
     - 193
     - 75
     - 79
     - 83

The ``clk`` figures count the 45,184 registers of the 16 tiles and the 4,963 of the top;
SRAM clock pins are left out. The block's port budgets count from the mean.

Either reset may be applied alone. The ring keeps working through a core reset, and the
core keeps computing through a ring reset. Both resets must be released synchronously to
their own clock, because the block contains no reset synchronizers.

A core reset returns every LFSR to its reset value, so the ring controller must write the
seeds again after it. STATUS[0] reads 1 in at least one STATUS read after every core reset
of 4 cycles or more, whatever the polling interval, and the controller writes the seeds once
STATUS[0] reads 0. A SEED_CTRL write made during the reset is not lost. Its request waits
with STATUS[1] high and loads the tile after release, so only one seed can be written
during a reset and the other tiles are written after it. The timing is given in the
interface specification (Register map, Resets at the ports).

The internal crossings between the two domains are synchronized inside the block. The
chip constraints need only declare ``clk`` and ``ring_clk`` asynchronous.

Ring hop
========

The block is one node of the core's daisy-chained register ring, connected from the
previous node's ``ring_out_*`` to ``ring_in_*`` and from ``ring_out_*`` to the next node. It
has no address straps. A request is taken by the node at which its hop count reaches zero,
so a slice is addressed by its position along the ring. The node adds five ring cycles of
latency and forwards responses unchanged. The ring pins are on the west edge, and the hop
budget is 2.5 ns outside the block on each side.

Scan
====

The block has 17 chains, traced through the stitched netlists by
``scripts/scan_chains.py`` (``bamberg_mxu/scan_chains.txt`` of the views). Chain j (0 to
15) runs from ``scan_in[j]`` through the four chains of ``u_tile_j`` (706 flops each) and a
segment of top flops to ``scan_out[j]``. Chain 16 holds the ring domain. No chain crosses
between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - chains
     - clock
     - top flops
     - length
     - output
   * - 0 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 310
     - 3,134
     - not inverted
   * - 5, 10 and 15
     - ``clk``
     - 311
     - 3,135
     - inverted
   * - 16
     - ``ring_clk``
     - 193
     - 193
     - inverted

The chains hold all 50,340 flops of the block. Shift runs at 10 ns with ``scan_en`` high.

Power and IR drop
=================

Power is taken at TT on the sustained workload of the testbench, whose switching activity
sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - power
     - notes
   * - block
     - 157.4 mW
     - the 16 tiles, the eight SRAMs and the top's own cells
   * - the 16 tiles
     - 95.7 mW
     - each counted with the 5.98 mW of the tile's own run
   * - the eight SRAMs
     - 50.3 mW
     - estimate, see below
   * - the top's own cells
     - 11.37 mW
     - 2.85 mW of it in the clock tree
   * - tile, in its own run
     - 5.98 mW
     - 1.23 mW of it in the clock tree

The static IR-drop budget of 3% per rail is shared out as 1% in the tile and 2% in the
block's top level, because the two drops add. The tile drops 0.14% on VDD and 0.15% on
VSS. The top level drops 1.16% on VDD and 1.03% on VSS with the tiles' power counted. The 3%
is taken from ideal supplies on the block's M9 grid, so drop in the chip grid above it comes
on top.

Hand-off views
==============

``make views`` writes the views of both levels into ``build/views``, with their checksums
and the commit. The GDS and SPEF copies are written without the build's date (GDS
``BGNLIB`` and ``BGNSTR`` dates set to zero, SPEF ``*DATE ""``, by
``scripts/strip_dates.py``), so the checksums identify the layout and stay the same from
one build of it to the next.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - ``bamberg_mxu``
     - ``mxu_tile``
   * - GDS
     - routed block with the tiles and SRAMs
     - routed tile
   * - LEF
     - abstract with signal pins, power pins on M9, and obstructions that cover the L and
       leave the notch free
     - abstract with pins on M5
   * - Liberty
     - late and early timing views at SS, TT and FF in each of the ``func`` and ``shift``
       modes (``bamberg_mxu_MODE_CORNER_late.lib``, ``..._early.lib``)
     - timing model at SS, TT and FF, used in the block's own build
   * - netlist
     - Verilog after routing, with scan stitched
     - Verilog after routing
   * - SPEF
     - parasitics of the top level
     - parasitics of the tile
   * - SDC
     - stand-alone constraints for each mode and corner (``bamberg_mxu.MODE.CORNER.sdc``)
     - the same for the tile
   * - reports
     - per-instance slack, clock insertion delay, view margin of each mode, SDC comparison,
       result-pin order, scan chains
     - none

The per-instance report (``bamberg_mxu/instance_slack.txt``) gives, for each of the 16
tile instances, the setup slack at SS of its operand paths (network to tile) and its drain
paths (tile to gather), their hold at SS and FF, and the worst path of each, timed flat
across the hierarchy with each instance's own SPEF.

Constraints
===========

The project's SDCs take their port budgets from the mean clock arrival of the routed
layout, through a procedure of the sign-off installation. The hand-off SDCs are those
constraints as the sign-off session resolves them on the routed design, written back by
``write_sdc`` (``scripts/handoff_sdc.py``). They are standard SDC only, in ps and fF, and
each port budget names the register that sign-off took as its reference
(``-reference_pin``). That register differs between corners, so there is one file for each
level, mode and corner. Load the file of the corner being timed.

``make views`` times each level at SS and FF in both modes, once with the project's SDC and
once with the hand-off SDC in a session where the sign-off procedure is not defined, and
requires the same worst setup and hold slack in every path group (``scripts/sdc_check.py``,
``bamberg_mxu/sdc_check.txt``).

Timing with the views
=====================

Load the block's views in pairs, the late view for setup and the early view for hold, in
the mode being timed and with the hand-off SDC of that mode and corner::

    read_liberty -max bamberg_mxu_func_slow_late.lib
    read_liberty -min bamberg_mxu_func_slow_early.lib

The ``shift`` views time ``scan_en`` as data, so that the chip can time its changes at the
shift clock. The block's shift SDC holds ``scan_en`` at 1 by case analysis, and a chip
session that times the scan enable leaves that line out. The ``func`` views hold
``scan_en`` at 0 and have no arc on it.

Give the block instance the same on-chip variation as the block's own sign-off, cell
derates of 0.95 early and 1.05 late, because the views were measured with them acting on
their arcs. Each file is safe on its own for its own side. The check arcs are the same in
both files, while the clock-to-output tables differ.

Each raw model is written from the routed layout, one corner and one mode per session, by
OpenROAD's ``write_timing_model``. It holds one delay table for each output arc, which
follows the late path inside the block, and hold checks read that table for the early path
too. The derates act only on the model's arcs, not on the cells and wires inside. The raw
models therefore read optimistic. In shift mode the scan enable is timed as data on
``clk``, and the raw model reads its setup 1,271.9 ps optimistic at SS, because the tiles'
own views are written in functional mode and carry no path to their scan-enable pins.

The hand-off views are made from the raw models by measurement (``scripts/block_views.py``,
``make block-views``). Each port is timed in a context of one register, with the SDC's
driving cell and load, once with the views and once flat with the routed netlists and
SPEFs, at SS, TT and FF (``make block-margin``). The excess is the view's slack less the
flat slack. The generator adds each port's setup excess, and 0.1 ps, to the port's setup
arcs and to its late clock-to-output tables, and its hold excess to its hold arcs and, with
the opposite sign, to its early clock-to-output tables. Delay shifts are divided by the
derate that acts on them. A second pass measures the first pass's views and adds what
remains, and a last run of ``make block-margin`` fails if any port reads more slack with
the views than flat at 0.1 ps. The tables keep the load dependence of the raw model.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - raw ``func``
     - hand-off ``func``
     - raw ``shift``
     - hand-off ``shift``
   * - setup at SS
     - 70.8 (``scan_in[0]``)
     - -0.1
     - 1,271.9 (``scan_en``)
     - -0.1
   * - hold at SS
     - 44.0 (``ld_data[75]``)
     - -0.1
     - 44.0 (``ld_data[75]``)
     - -0.1
   * - hold at FF
     - 27.6 (``res_ready``)
     - -0.1
     - 27.6 (``res_ready``)
     - -0.1

The table gives the worst excess over all ports in ps, measured on the release 1.2 build
(``bamberg_mxu/block_margin_func.txt`` and ``block_margin_shift.txt`` of the views, with the
``_raw`` reports beside them). With the hand-off views the worst and median pessimism of
every check, at SS, TT and FF, is 0.1 ps, and no port reads more than 30 ps less slack than
flat. The measurement holds for
the context's driving cell (BUFx4) and loads (5 fF on result and scan outputs, 10 fF on
the load and command handshakes).

The checks leave out ``clk`` and ``ring_clk`` (ideal clock ports, as the views are
written), ``scan_en`` in functional mode (held low) and ``cmd_data[31:12]``, which nothing
in the block reads. In shift mode the scan enable is launched on ``clk``, so its arcs to
``ring_clk`` are not measured. The generator moves those only towards pessimism.

The tile's views are shifted port by port against flat timing of the routed tile at SS, TT
and FF (``scripts/tile_views.py``), so that no port reads hold optimistic. The block's
constraints put no extra early derate on them. The views are measured against flat
timing on the 144 top registers that the tile's outputs feed (``make view-margin``). On
this build no register reads more hold with the views than flat, and the worst excess is
-6.2 ps at SS and -2.3 ps at FF. One clock-to-output table cannot be right for both setup
and hold, so the output arcs are made safe for hold and read setup optimistic instead, by up
to 32.0 ps at SS (all 72 output edges, ``tile_views.txt`` of the tile's view folder). Paths from the tile outputs keep at least 546.6 ps of setup at
SS in flat timing of this build (drain paths in ``bamberg_mxu/instance_slack.txt``).

Estimates
=========

The following figures are estimates, not measurements, and are marked so in every report
that uses them.

- SRAM timing comes from the macro's typical-only view. We derate it by 10% at every
  corner (240 ps access instead of 218 ps), so slack on the paths into and out of the
  SRAMs is an estimate until a slow-corner view is available.
- The macro's Liberty gives internal power only, and sign-off adds 4 mW per SRAM for the
  rest. The SRAMs' 50.3 mW, the block's power and the static IR drop are therefore
  estimates.
