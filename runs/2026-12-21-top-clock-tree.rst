Top clock tree: hold on scan paths and the tile clock pins
==========================================================

The top's first clock tree (``make top-cts``, four threads) stopped in the hold repair
after the tree:

::

    [INFO RSZ-0046] Found 4676 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -83.162 | -79823.367 | u_sram_0/address_q[1]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

All but two of the listed endpoints were scan inputs. The stitching script had ordered
each top segment by nearest neighbour alone, so a chain changed gated branch at nearly
every flop. Each clock gate (16 gather rows, the network capture, two load slots and the
result port) has a subtree of its own, and their arrivals differed from the ungated
registers by up to 90 ps. The script now finishes the flops behind one clock gate before
it moves on, which left 16 segments of 309 or 310 flops with 0 to 24 gate changes each.
Hold repair may also use the HB delay cells, which the platform's list of barred cells
takes with every ``*xp*`` cell.

A trial of that flow on the earlier tile views repaired hold after the tree with 2,272
buffers, and its global route ended with no overflow and +9.8 ps of setup, but 129 hold
misses at the tiles' operand inputs that repair could not mend (RSZ-0064, worst -38.9 ps
at ``u_tile_6/op_valid``). The report of that path showed why:

::

         5   88.81   17.77   21.21  245.20 ^ clkbuf_leaf_8_clk/Y (BUFx24_ASAP7_75t_L)
                                             clknet_leaf_8_clk (net)
                    557.30  185.28  430.48 ^ u_tile_6/clk (mxu_tile)

The tree builder clusters macro sinks in fours within 153 um by default, so one leaf
buffer drove five tile clock pins over 89 fF of wire. Estimated from placement with the
clock wire set to M5, the net looked harmless. Routed, it put 185 ps of wire delay and
557 ps of slew on the tile's clock. The top now builds its tree with
``-macro_clustering_size 2 -macro_clustering_max_diameter 20``, so that each tile pin has
a leaf buffer of its own. A cluster size of 1 left the macro tree with no sinks at all
(CTS-0019 reported 0 sinks after clustering), so that run was stopped. A late tile pin
now moves only to a clock net whose driver lies within 15 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - trial, stitched by clock gate
     - with a leaf buffer per tile pin
   * - hold endpoints after the tree
     - 4,676
     - 2,697
     - 2,375
   * - hold buffers after the tree
     - stopped (RSZ-0060)
     - 2,272
     - 123
   * - tile clock pins off their aim
     - -9.7 to +30.2 ps
     - -0.9 to +25.6 ps
     - -7.6 to +5.5 ps
   * - mean register latency at SS
     - 523 ps
     - 537 ps
     - 542 ps
