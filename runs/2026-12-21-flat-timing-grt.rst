Flat timing at the top's global route
=====================================
We ran ``scripts/flat_timing.py`` across both levels before the top was routed in
detail, to judge the per-instance slack early. The tile is its signed-off routed netlist
with the SPEFs that its sign-off run extracted (``build/signoff/mxu_tile``), read once for
each of the 16 instances. The top is the netlist of ``5_1_grt.odb`` with parasitics
estimated from its global routes (``estimate_parasitics -global_routing``), before the
routed ECO. **The top's figures are therefore estimates.** Each corner ran in an sta
session of its own (about 15 minutes for both, side by side).

Every operand and drain path of every instance meets setup and hold. The worst setup is
+448.7 ps (operands into ``u_tile_11``) against the 1,220 ps budget, and the worst hold at
FF is +28.1 ps (operands into ``u_tile_5``).

.. list-table:: Slack of the tile boundary paths (ns)
   :header-rows: 1

   * - instance
     - operand setup SS
     - drain setup SS
     - operand hold SS
     - drain hold SS
     - operand hold FF
     - drain hold FF
   * - ``u_tile_0``
     - 0.4927
     - 0.6787
     - 0.2387
     - 0.1591
     - 0.1434
     - 0.0660
   * - ``u_tile_1``
     - 0.7230
     - 0.6947
     - 0.1387
     - 0.1248
     - 0.0609
     - 0.0424
   * - ``u_tile_2``
     - 0.6544
     - 0.5527
     - 0.1686
     - 0.1996
     - 0.0768
     - 0.0920
   * - ``u_tile_3``
     - 0.6151
     - 0.4578
     - 0.2309
     - 0.2930
     - 0.1038
     - 0.1599
   * - ``u_tile_4``
     - 0.6809
     - 0.7402
     - 0.1195
     - 0.1542
     - 0.0358
     - 0.0596
   * - ``u_tile_5``
     - 0.5915
     - 0.7430
     - 0.1130
     - 0.1213
     - 0.0281
     - 0.0423
   * - ``u_tile_6``
     - 0.8203
     - 0.6721
     - 0.1393
     - 0.1221
     - 0.0597
     - 0.0376
   * - ``u_tile_7``
     - 0.6697
     - 0.5576
     - 0.1690
     - 0.2056
     - 0.0785
     - 0.0955
   * - ``u_tile_8``
     - 0.6853
     - 0.6497
     - 0.1378
     - 0.2120
     - 0.0488
     - 0.1080
   * - ``u_tile_9``
     - 0.6783
     - 0.7321
     - 0.1105
     - 0.1494
     - 0.0305
     - 0.0523
   * - ``u_tile_10``
     - 0.6489
     - 0.6382
     - 0.2120
     - 0.1724
     - 0.1297
     - 0.0792
   * - ``u_tile_11``
     - 0.4487
     - 0.4979
     - 0.2223
     - 0.2815
     - 0.1089
     - 0.1472
   * - ``u_tile_12``
     - 0.7007
     - 0.5183
     - 0.1587
     - 0.2912
     - 0.0529
     - 0.1627
   * - ``u_tile_13``
     - 0.7697
     - 0.6502
     - 0.1432
     - 0.1942
     - 0.0506
     - 0.0879
   * - ``u_tile_14``
     - 0.7056
     - 0.5244
     - 0.1573
     - 0.2925
     - 0.0537
     - 0.1577
   * - ``u_tile_15``
     - 0.7071
     - 0.7347
     - 0.1259
     - 0.1012
     - 0.0322
     - 0.0318

The design as a whole misses by about 29 ps at two scan paths, both outside the tile
boundary groups:

::

    setup SS       -0.0285 MISS  scan_in[11] -> u_tile_11/seed_data_q[0]$_DFF_P_/SI
    hold SS         0.0068       ld_data[229] -> u_load/g_slot[0].data[229]$_DFF_P_/D
    hold FF        -0.0288 MISS  u_tile_15/drain_data[31]$_SDFF_PN0_/QN -> u_network/weight_e2[30]$_SDFF_PP0_/SI

The setup miss runs from ``scan_in[11]``, timed in functional mode against a port budget
that the flat run takes from the mean arrival over all 50,143 registers, into the first
scan flop of ``u_tile_11``. The hold miss is the tile-exit scan path of chain 15, from
``u_tile_15/scan_out[3]`` into the first flop of the top segment; the top's own global
route left the same path 17.3 ps short, and it is one of the endpoints of the routed ECO.

Clock arrival at the registers, flat:

::

    corner  registers    count      mean       min       max      skew
    SS      top           4959    0.5690    0.4721    0.7306    0.2585
    SS      tile         45184    0.5633    0.5347    0.6120    0.0774
    SS      all          50143    0.5639    0.4721    0.7306    0.2585
    FF      top           4959    0.3668    0.3060    0.5105    0.2044
    FF      tile         45184    0.3689    0.3451    0.4089    0.0638
    FF      all          50143    0.3687    0.3060    0.5105    0.2044

The tile's registers sit within 77 ps of each other at SS, and the top's own registers
spread over 259 ps. Which branches of the top's tree give the extremes was not traced in
this run. The flat mean insertion delay at SS is 564 ps.
