Tile timing views against flat timing on the paths from the tiles
=================================================================

The top is implemented and signed off with the tile's timing views, one Liberty file per
corner written in a session of its own from the routed tile, without the clock port's
driving cell. The routed ECO of the top gives each endpoint fed by a tile a delay cell
when its hold slack is under 20 ps (``flow/bamberg_mxu/tile_hold.tcl``), because flat
timing had found one scan path from ``u_tile_12`` with 13.5 ps less hold than the views
gave. That margin was read from one path. ``make view-margin`` (``scripts/view_margin.py``
and ``scripts/view_margin.tcl``) now measures it on every top register that a tile output
feeds.

What the script does
--------------------

Four ``sta`` sessions side by side, one thread each: the top's signed-off netlist and
SPEF (``build/signoff/bamberg_mxu``) at SS and at FF, once with each tile instance flat
(the tile's signed-off netlist and SPEF, ``read_spef -path``) and once with the tile's
view of that corner, under ``constraints/bamberg_mxu.func.sdc``. In each, one hold path
per endpoint through any of the 583 tile output pins. For each endpoint found both ways
the script reports the excess, the slack with the view less the flat slack. It fails
when any excess exceeds the margin (``--margin``, 20 ps), when fewer than 100 endpoints
are shared, and when a session stops, a SPEF name is not found, the SDC warns or a line
is not understood. With a missing view file it printed ``view_margin: FAIL, tile lib ss
/nonexistent/mxu_tile_slow.lib not found``.

Result on the ninth sign-off run's netlists (commit ``085e75a``)
----------------------------------------------------------------

``make view-margin``: **FAIL**, at SS.

::

    SS: 144 endpoints (96 found one way only); excess min 22.3, median 25.7, max 29.0; worst flat slack 41.2
        excess   29.0  flat    152.0  view    181.1  u_gather/gather_data[94]$_DFF_P_/D
    FF: 144 endpoints (96 found one way only); excess min 12.6, median 14.2, max 15.1; worst flat slack 7.3
        excess   15.1  flat     40.5  view     55.6  u_gather/gather_data[2]$_DFF_P_/D

The 96 endpoints found one way only are scan and register inputs whose worst hold path
passes a tile output in one model and another path in the other.

- At FF the views read 12.6 to 15.1 ps more hold than flat timing on all 144 shared
  endpoints, inside the ECO's 20 ps.
- At SS they read 22.3 to 29.0 ps more, beyond it. No path misses: the least flat hold
  slack of these endpoints at SS is +41.2 ps, and flat timing of the whole design, which
  ``make signoff`` runs with ``--require-met``, gives +25.6 ps at SS and +4.3 ps at FF.
  The ECO's margin would not have caught an SS hold miss on these paths; flat timing
  would.

Where the excess comes from
---------------------------

One path read both ways at FF, ``u_tile_4/drain_data[2]`` to
``u_gather/gather_data[2]`` (scratch ``report_checks -format full_clock_expanded``):

- The arrival at the tile's clock pin is 215.1 ps with the view and 210.2 ps flat. The
  view's clock pin (9.38 fF) loads the top's last clock buffer more than the flat
  tile's root buffer does (19.8 against 16.1 ps in that buffer).
- The view's clock-to-output arc is 168.7 ps early and 185.6 ps late at the top. Flat,
  the same stretch (tile clock tree, flop, inverter, output buffer) is 157.3 ps early and
  183.2 ps late. The top's derates do reach the view's arc: the ratio of its late to early
  figure is 1.100, that of 1.05 to 0.95, and a further early derate of 0.90 on the tile
  instances (a scratch session) took the arc from 168.7 to 159.8 ps. Before derates the
  view's figure is thus about 177 ps, near the flat tile's late path (183.2 / 1.05 =
  174.5 ps) and above its early path (157.3 / 0.95 = 165.6 ps).
- The view does not carry the top's or the tile's derates of its own: written again in a
  scratch session with ``unset_timing_derate`` after the tile's SDC, the fast view was
  byte for byte the one written with them (and the view written with them was byte for
  byte the signed-off one).

So the view has one delay table for each output, which follows the tile's late path, and
the top's hold check uses that table for the early path too. The difference between the
tile's early and late paths (about 9 ps at FF here, more at SS where the tile's clock to
output is about 290 ps) and the extra load of the view's clock pin (about 4.9 ps) make
up most of the excess. Setup on these paths is not affected in the same way, since the late
path is the one the view follows.

A fix for a later build: an early derate on the ``mxu_tile`` instances in the top's
constraints, or views with a separate early table. Either changes the top's timing and
needs the top built and signed off again. To size the first, the script ran once more
from a scratch copy that adds ``set_timing_derate -early 0.90 -cell_delay`` on the 16
tile instances in the sessions with views (in place of the SDC's 0.95 for them):

::

    SS: 144 endpoints (96 found one way only); excess min 4.5, median 11.3, max 15.0; worst flat slack 41.2
    FF: 144 endpoints (96 found one way only); excess min 3.5, median 5.4, max 6.6; worst flat slack 7.3
    view_margin: PASS

With that derate the views stay optimistic by at most 6.6 ps at FF and 15.0 ps at SS,
both inside the ECO's 20 ps.

Not done: neither fix was made and the top was not rebuilt, since no path misses and
flat timing stands behind both corners. The miss stays listed in the README.
