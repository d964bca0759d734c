Seed requests and core reset status around rst_n
==================================================

Two faults of the ring node's crossing into the core were found by bench cases, and both
broke the requirement that no port accepts a transfer while the logic behind it is in
reset (design review rows C4 and C5).

- A SEED_CTRL write decided while ``rst_n`` was low was completed without a load. The
  core-side acknowledge had no reset and followed the synchronized request, so the
  four-phase handshake finished during the reset while ``seed_load`` was held low. STATUS
  reads from the sixth ring cycle after the decision returned 0x1, and after release the
  tile rounded with the LFSR reset value 32'h1D87_2B41 instead of the written 0xCAFEBABE.
- STATUS[0] was the core side's copy of ``rst_n`` through a plain two-flop synchronizer. A
  4-cycle reset (5.0 ns) could fall between two ring edges and never be read.

Fix (``rtl/mxu_ring.sv``):

- The acknowledge rises only while ``rst_n`` is high, in the cycle the load is registered,
  and falls with the request at any time. A request that reaches the core in reset stays
  pending with STATUS[1] high and loads the tile after release. An acknowledge that is
  already high when the reset comes stays high, so no second load follows.
- The core side holds its reset level 12 ``clk`` cycles past ``rst_n``, so the shortest
  reset gives 16 cycles (20 ns, four ring cycles). The ring side keeps a seen reset in a
  flag until a STATUS read has returned it.

Bench runs
----------

Two runs were added, ``seed_in_reset`` (C4) and ``reset_status`` (C5), and three runs
changed their expectations (``seed_resets``, ``ring`` and ``resets``) where STATUS[0] now
stays set until read and a SEED_CTRL decided in reset loads after release. On the ring node
before the fix, five of the 16 bench items failed, among them::

    seed_in_reset: STATUS read decided at 623.87 ns returned bit 1 clear while rst_n was low,
                   after the SEED_CTRL write decided at 583.87 ns
    reset_status:  core reset 0 (4 cycles from 112.50 ns): first STATUS read after
                   synchronization, decided at 144.36 ns, returned bit 0 clear

In ``reset_status`` 134 of its 193 resets were never reported by the old node, and all
four seeds written across a 4-cycle reset were lost. ``reset_status`` applies 189 resets of
4 to 8 cycles at ring periods of 5,000, 4,980 and 5,020 ps, with the reset level rising from
15 ps after a ring edge to 15 ps before the next, in each of the four cycles of the read
framing, and four SEED_CTRL writes whose requests reach the core at the first to fourth edge
of a 4-cycle reset.

.. list-table::
   :header-rows: 1

   * - check (top, ``signoff run --only``)
     - ring node before
     - ring node after
   * - bench
     - 11 of 16 items passed
     - 16 of 16 passed
   * - faults
     - (not run)
     - 10 of 10 patches caught, c4_seed_ack_in_reset and c5_unheld_reset_status among them
   * - coverage
     - (not run)
     - lines 524 of 524, branches 241 of 241
   * - mutants
     - (not run)
     - 30 of 30 and 20 of 20 caught, no survivors

The model tests (``make model-test``, 24 passed) and the script tests (92 passed) were run
after the change; nothing under ``model/`` changed. The top was laid out again on the new
RTL; its sign-off is recorded in ``runs/signoff.csv`` and in the README.
