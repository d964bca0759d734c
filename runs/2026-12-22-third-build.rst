Both levels built again, denser top grid, incremental routed ECO, third top sign-off run
=========================================================================================

Both levels were built from a clean checkout on a new machine. The tile was built with the
flow of commit ``ac4f22e`` (unchanged since its sign-off run) and signed off again. The
top was built with the flow of commit ``700f9b3``: the grid of ``91bcacc`` (M8 and M9
pairs at a sixth of the place pitch), the global-route hook as it was (``4c37a66``
reverts ``2d0d2e0``, which never finished a run), and the routed ECO of ``c80fa4a`` and
``2375d07``/``700f9b3``. Placement, clock tree and global route ran on four threads,
detailed route and the ECO on twelve. Then ``signoff run signoff/bamberg_mxu.toml -j 12
--record`` ran both modes, and the top target check, the scan shift simulation of the
routed netlists, flat timing and ``make views`` ran on the result.

Tile
----

``make tile-views`` from synthesis: 26 minutes (detailed route 17 of them, on eight
threads). ``signoff run signoff/mxu_tile.toml -j 6 --record``: **SIGNOFF PASS**, 26 checks, with the same figures
as the tile's previous sign-off run (setup +78.5 ps, hold +14.8 ps, 7.451 mW, 107,726 um of
wire), so the tile's flow repeats exactly at eight threads. Its views: insertion delay at
SS 138.9 to 184.0 ps, mean 153.9 ps over its registers.

Grid
----

Before the top was built, OpenROAD's own static analysis (``analyze_power_grid``, all M9
as the source, the tiles' 7.45 mW and the SRAMs' 6.3 mW set on each instance) ran on a
trial placement with the tile's placement-stage views. With the old grid it gave 2.62% on
VDD and 2.69% on VSS at (191.16, 69.1) um among ``clkbuf_4_2_0_clk_regs`` and network
cells, the spot and size that the previous sign-off run had reported (2.58%, 18.1 mV at
(191.16, 67.5)). The same trial grid generated again gave 2.28% and 2.17% with M8 and M9
pairs at a quarter of the place pitch (21.7 um), 1.19% and 1.51% at a sixth (14.4 um) and
1.09% and 1.35% at an eighth. A sixth was taken, to keep more of M6 and M7 free of via
stacks.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to placement
     - 4
     - 57% utilization after placement repair
   * - clock tree
     - 1.5
     - tile clock pins aimed at 372.4 ps (insertion 153.9 ps), landed from -5.0 to +24.8 ps
       of it; 818 hold buffers
   * - global route
     - 25
     - 0 overflow (9.3% of the resources used); hold repair stopped with RSZ-0064, 19
       delay cells after it; setup +9.5 ps, hold +9.8 ps in the global-route estimate
   * - detailed route
     - 34
     - 0 violations after four iterations (10,101 after the first)
   * - routed ECO
     - 33
     - see below
   * - finish
     - 3
     - fill, GDS merged with the 16 tile GDS

A first try of the global-route hook with a hold margin 15 ps wider (``2d0d2e0``) was
stopped inside the hook: at the clock tree 4,817 endpoints had less than 25 ps of hold
slack against 19 with less than 10, so it would have added thousands of delay cells; it
was reverted and the stage run again.

Routed ECO
----------

On the router's database, extracted in a session of its own: setup -22.2 ps, hold
-21.5 ps, 17 slew violations, among them ``clknet_4_0_0_clk_regs``, whose buffer at x =
89 um drove eight leaves and SRAM 1's clock buffer copy about 95 um away with 455 to
473 ps of slew at their inputs (at most 320). The SRAM 1 enable and write registers behind
them arrived 138.6 ps after the registers' mean (at most 62.5 on port paths).

- One buffer (``eco_clock_014373``, BUFx24) at the centroid of those nine sinks took them
  over (``clock_slew.tcl``).
- ``repair_design`` inserted one buffer for eight slew misses, and hold repair added 264
  hold buffers for 314 endpoints; no delay cell was needed.
- One SLVT swap (``hold10326``, HB4xp67 R to SL) took setup from -22.2 to +30.0 ps in the
  ECO's own timing.
- 532 nets changed. Only they were routed again, over the other wires: 1,397 violations
  after the first iteration, 0 after the seventh. No full route was needed.
- After the ECO, extracted: setup +18.5 ps, hold -5.3 ps, 12 slew violations.

A first ECO run with the extraction split and the swaps but without the clock-net buffer
(``c80fa4a``) was stopped in its route once the clock-net slew had been found; it had
inserted 222 hold buffers and changed 446 nets.

Sign-off run
------------

Verdict: **SIGNOFF FAIL**: 22 passed; failed: routing, ir, drc, lvs, each only because its
row in ``signoff/pending`` (from the run before) had nothing left to cover; open: slack,
clocks, electrical. The rows for routing, ir, drc and lvs were then removed. Excerpt::

    OPEN  electrical   fail slew/func/SS: 12 pins over; worst place6747/A 0.5083 ns (at most 0.32), wire14374/Y 0.5046 ns
                       fail slew/func/TT: 1 pins over; worst place6747/A 0.3225 ns (at most 0.32)
    OPEN  slack        fail hold/func/SS: -0.016098 ns, rst_n to u_gather/store_read_pointer[0]$_SDFFE_PN0P_/D; 1 of 12652 endpoints miss
                       fail hold/func/TT: -0.029951 ns, same endpoint; 4 of 12652 endpoints miss
                       fail hold/func/FF: -0.038298 ns, same endpoint; 7 of 12652 endpoints miss (the same in shift)
    OPEN  clocks       fail port_skew/func/SS/clk: 0.068305 ns (at most 0.0625), u_sram_0/enable_q$_SDFF_PN0_/CLK at 0.5617, mean 0.4934; 3 of 840 port registers over
                       fail port_skew/func/TT/clk: 0.065849 ns; fail port_skew/func/FF/clk: 0.065078 ns
    FAIL  routing      fail pending/*: nothing fails under the pending row bamberg_mxu:routing: remove the row
    FAIL  ir           fail pending/*: nothing fails under the pending row bamberg_mxu:ir: remove the row
                       note: static, with ideal supplies: VDD over its 36 pin shapes on M9; VSS over its 36 pin shapes on M9
    FAIL  lvs          fail pending/*: nothing fails under the pending row bamberg_mxu:lvs: remove the row
    FAIL  drc          fail pending/*: nothing fails under the pending row bamberg_mxu:drc: remove the row
                       note: the deck ran on 371 of the die's 1855 windows; --seed draws others
    figures: setup_slack_ns=0.07441 hold_slack_ns=-0.038298 power_mw=184.48 wire_length_um=4.7301e+05 ...

Figures of this run: setup +74.4 ps at SS (TT +225.3, FF +297.4), hold -38.3 ps at FF,
static drop 1.22% on VDD and 1.49% (10.4 mV) on VSS, 0 router violations, 0 judged DRC
markers, clock slew 59.8 ps at TT (at most 60), port skew 68.3 ps, 184.5 mW (169.5 of it
in macros: the 16 tiles at their own run's 7.451 mW each and the SRAMs), 24,189 placed
cells, 473,005 um of wire, 287,097 vias. The run took 25 minutes on twelve jobs, most of
it DRC (24.5 minutes).

Causes of what is left:

- ``slack``: all the hold misses are from ``rst_n``, whose path is shared by registers
  clocked up to 68 ps after the mean. The ECO read the SDC written before routing, whose
  input budgets count from a register chosen when the tree was built
  (``u_network/op_x[128]``); sign-off sources the SDC again and counts from
  ``u_network/op_y[299]``. So the ECO saw these endpoints met, and its SLVT swap of a
  delay cell on the ``rst_n`` trunk, kept because hold stayed at +0.1 ps in its own
  timing, shortened them.
- ``electrical``: ``wire14374`` is the ECO's own slew buffer, placed with estimated wires
  and no margin; the others are drivers in the network and a load register input that the
  ECO did not reach or made worse by its hold buffers.
- ``clocks``: three SRAM and gather registers on port paths sit 63 to 68 ps after the
  mean, on leaves that the tree builder hung far from their level-4 buffer.

Top target check, scan shift, flat timing, views
------------------------------------------------

- ``make top-check``: **check_top: PASS**; SLVT 2,745 of the top's 24,189 cells (11.3%),
  0.6% over the top and the 16 tiles; 20 channels of 10.0 um.
- ``make scan-shift-top``: **SCAN SHIFT PASS**, 17 chains (chains 0 to 15 of 3,134 flops,
  chain 16 of 192), 4,864 shift cycles.
- ``make flat-timing``: every operand and drain path of all 16 instances meets setup and
  hold. Worst setup +514.4 ps (operands into ``u_tile_11``); worst hold +9.4 ps at FF
  (drains of ``u_tile_15``), +8.8 ps at SS. The whole design: setup +66.8 ps; hold
  -16.8 ps at SS and -35.3 ps at FF on the ``rst_n`` endpoint above. Clock insertion over
  50,143 registers: SS mean 496.8 ps (432.2 to 629.0), FF mean 327.1 ps.
- ``make views`` completed in one go after the sign-off run. Its prerequisites ran the
  tile's finishing stage again by the flow's date rules, which rewrote the tile's GDS
  (new timestamps), so the top's finishing stage ran again from the same routed database
  too. The views therefore come from that second, otherwise identical, finish; the
  sign-off run read the first.

Second ECO run and fourth sign-off run
--------------------------------------

The ECO of commit ``e9a57b6`` reads the SDC again on the extracted wires, so that the port
budgets count from the routed tree's mean as in sign-off, and repairs slew 20% under the
limit. It ran again from the router's database. Before it: setup +31.6 ps, hold -35.5 ps
(the third run's ECO had seen -22.2 and -21.5 with the SDC as written). The clock-net
buffer went in as before; ``repair_design`` inserted 15 buffers in 29 nets, hold repair
214 buffers for 267 endpoints, and no SLVT swap was needed. 483 nets were routed again
incrementally: 1,733 violations after the first iteration, 0 after the seventh (about 35
minutes). After it: setup +25.6 ps, hold -1.9 ps, 16 slew violations.

``signoff run signoff/bamberg_mxu.toml -j 14 --record``: **SIGNOFF FAIL**: 25 passed (routing,
ir, drc and lvs among them); failed: levels; open: slack, clocks, electrical. Excerpt::

    OPEN  electrical   fail slew/func/SS: 16 pins over; worst u_gather/_10335_/B 0.4462 ns (at most 0.32)
                       fail capacitance/func/SS: 1 pins over; worst u_gather/wire14383/Y 23.2 fF (at most 23.04) (also TT, FF)
    OPEN  slack        fail hold/func/FF: -0.004236 ns, rst_n to u_network/op_valid[6]$_DFF_P_/D; 3 of 12652 endpoints miss (the same in shift)
    OPEN  clocks       fail port_skew/func/SS/clk: 0.0678 ns (at most 0.0625), u_sram_0/enable_q$_SDFF_PN0_/CLK at 0.5612, mean 0.4934; 3 of 840 port registers over
    FAIL  levels       fail mxu_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  power        note: the power of fakeram_256x64, mxu_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Figures: setup +26.1 ps at SS (TT +218.8, FF +302.2); hold +25.6 ps at SS, +15.1 ps at TT,
-4.2 ps at FF; clock slew 59.8 ps at TT; static drop 1.49% (10.4 mV); 0 judged DRC markers;
24,153 placed cells; 472,910 um of wire. The drop and the power (65.3 mW) of this run leave
out the tiles' own power, because of the ``levels`` failure: ``make views`` had written the
tile's GDS again after the tile's sign-off run (see above), so sign-off found no tile run
for it. The third run, with the tiles' power counted (184.5 mW), gave 1.49% too.

Hold is now short only at FF, by 4.2 ps, at three ``rst_n`` endpoints. The slew and
capacitance misses are mostly at the long-wire buffers that the ECO's ``repair_design``
added (``wire14374`` to ``wire14383``), sized on estimated wires, and at their loads. The
top target check passed again on this database (SLVT 11.4%), and ``make scan-shift-top``
on its netlists: **SCAN SHIFT PASS**, 17 chains. Flat timing was not run on it; its figures
above are from the third run. The tile's sign-off run, started again on its rewritten GDS
(``signoff run signoff/mxu_tile.toml -j 10``, not recorded), says **SIGNOFF PASS** with the
same figures, so the top's next run can read the tiles' power again.
