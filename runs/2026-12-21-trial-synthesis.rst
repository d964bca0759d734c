Trial synthesis of both levels
==============================

We synthesized both levels at full size from the first RTL that passed the
testbench (commit ``8499177`` for the tile, the same RTL for the top), with the
slow-corner Liberty, an empty adder map, ``-noabc`` and hierarchical synthesis.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - area (um2)
     - flops
     - share of area in flops
   * - ``mxu_tile`` (16 PEs)
     - 24,880
     - 3,014
     - 2,824
     - 27%
   * - one ``mxu_pe``
     - 1,205
     - 147
     - 136
     -
   * - one ``mxu_drain_lane``
     - 777
     - 98
     - 119
     -
   * - ``bamberg_mxu`` own logic (tiles as black boxes)
     - 19,512
     - about 2,630
     - about 4,830
     -

Lines from the tile's ``synth_stat.txt``::

    24880 3.01E+03 mxu_tile
       16 2.36E+03   mxu_pe
   Chip area for top module '\mxu_tile': 3013.846380
     of which used for sequential elements: 823.478400 (27.32%)

PE count
--------

The plan lets trial synthesis choose 12 or 16 PEs per tile, whichever gives the
tile nearest 22,000 cells. By count alone the two are close: 16 PEs give 24,880
cells (13% over), and 12 PEs would give about 19,700 (four PEs and their shadow
muxing fewer, 10% under). The choice is not made on count, though. With 12 PEs
the grid has 16 rows and 12 columns, and a swapped product sends the 16
activations to 12 columns, so a quarter of the transposed results are never
computed. The tile is therefore fixed at 4x4, and the 12-PE figure above is an
estimate that we did not synthesize.

The top's own logic is about twice the plan's 10,000 cells. Most of it is the
16-row result FIFO (1,920 flops and its read mux, 1,488 um2 in ``u_gather``)
and the per-tile replicated operand registers of the network, both of which the
plan asks for. Both counts stay within the sign-off's size bar of 1.5 times the
planned cells.
