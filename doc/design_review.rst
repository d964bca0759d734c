===========================
bamberg-mxu design review
===========================

The plan was reviewed against the requirements before design work began, by reading
only. Concrete cases were worked through it on ordinary operation, on limits and errors,
and on the area, timing, clock and power budgets, and only faults shown with a failing case
were kept (R1 to R12). Five further faults were found later, C1 to C3 by reading the plan
against the same cases and C4 and C5 in the RTL of the ring node. The specification carries
every fix below. Bench runs are named as in the testbench, and scripts by their check.

Sign-off plants the faults that live in the RTL again. Each patch in
``tests/cases/faults/`` brings one back into a copy of the project, and the ``faults``
check requires the bench run named below to fail on it: R1 (two patches, exponent and
NaN flag) and C3 at the tile, R2, R3, R4, R5, R7, R8, R9, C1, C4 and C5 at the top. R6,
R10, R11, R12 and C2 are faults of scan insertion, floorplan, clock tree or tile size, and
are not planted.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A product whose first update was zero or NaN inherited the previous product's
       exponent or NaN flag. After 0x7E·0x7E, a zero then fifteen 1.0·1.0 updates gave 0x00
       instead of 0x52, and swap changed the result.
     - high
     - The first update starts from S = 0, L = −29 and a clear flag.
     - first_update, model tests
   * - R2
     - The gather ORed fixed groups of four tiles, which serves row order only. Column
       beat 5 needs tiles from four byte groups.
     - high
     - Each 32-bit group selects the OR of its tile column (row order) or of its tile row
       (column order).
     - random, column order with and without swap
   * - R3
     - A registered bank release lost a cycle per product at K = 16, and a rise in K idled
       the array, so a mixed workload could never reach 1.000.
     - high
     - The bank frees in the cycle of its last read, and the two-beat skid lets the next
       fill write one cycle later. The cost K2 − K1 of a rise is inherent with single-port
       SRAMs and is stated, and the workload holds each K as a sustained run.
     - workload, pacing (K = 16 ping-pong, rise in K, slow load stream)
   * - R4
     - At K = 16 a FIFO of about 12 rows held the last update one or two cycles per
       product.
     - medium
     - 16 rows (15 stored and the result port register). A gapless drain holds 9 credits
       and the last update may leave 6 rows to request, so 15 are needed.
     - workload at K = 16, pacing (``res_ready`` low at every phase)
   * - R5
     - A toggle handshake with separate resets let ``ring_rst_n`` alone load tile 0 with the
       default seed, and ``rst_n`` alone reload the last tile after release.
     - high
     - Four-phase level handshake, load only on a rising request with the acknowledge low,
       request cleared by a ring reset without an edge, acknowledge not reset by ``rst_n``,
       rising only with a load out of reset and falling with the request, seed and tile in a
       holding register.
     - seed_resets, resets
   * - R6
     - A registered ``scan_en`` in the tile shifted its own pattern into SE and TE pins and
       corrupted all four tile chains.
     - high
     - ``clk`` and ``scan_en`` are not registered at the tile, and no SE or TE pin is driven
       by a flop.
     - scan shift (run on the placed netlists of both levels), floorplan check
   * - R7
     - Without framing a ring reset in mid-packet left downstream nodes one word off for
       good, and a data word could be read as a header.
     - medium
     - A packet is three consecutive valid words after an idle cycle. Other runs are
       dropped, and after a ring reset the node waits for an idle cycle.
     - ring
   * - R8
     - With strict alternation of fills, a second command naming bank 1 and the next fill
       waiting for bank 0 hung both ports until reset.
     - medium
     - Superseded by the pairing of fill n with command n (C1), under which a fill goes to
       its own command's bank.
     - pairing (watchdog)
   * - R9
     - A taken read left the node with hop count 0, so every later node took it again.
     - medium
     - A taken request leaves as a response, and responses pass unchanged.
     - ring
   * - R10
     - The spine's north end (about 77 x 24 um) could not hold the network, gather, swap and
       FIFO at a usable density.
     - medium
     - The SRAM stack starts at the south edge and the E3 registers move to the channels
       beside their tiles. The measured tile widened the spine to 97 um, so the FIFO and
       result registers stay at its north end, beside the result pins (20.3% placed).
     - trial placement record in runs/
   * - R11
     - A top tree balanced to the tile clock pins clocked tile registers about 85 ps late,
       leaving about 50 ps of hold to repair at FF in the narrow channels.
     - medium
     - The top tree aims each tile clock pin at the top registers' mean latency less the
       tile's mean insertion delay, with a leaf buffer for each tile pin.
     - flat timing at the top's global route (runs/2026-12-21-flat-timing-grt.rst): tile
       pins within 7.6 ps of their aim, tile boundary hold +28.1 ps at FF or more; flat
       timing on the routed top (runs/2026-12-23-clean-signoff.rst, the same figures as
       the ninth sign-off run): mean register clock arrival 492.5 ps in the top and
       497.1 ps in the tiles at SS, 323.2 and 327.4 ps at FF; tile boundary hold +17.2 ps
       at FF or more
   * - R12
     - 20 elements per tile need 160-bit rows, more than the buffers, beats and SRAMs
       provide.
     - low
     - 20 is excluded, and the tile is fixed at 4x4 (C2).
     - trial synthesis record in runs/
   * - C1
     - Which operands a command used depended on the timing between the load and command
       ports. A first command naming bank 1 hung or took the next fill.
     - high
     - Fill n pairs with command n and is written into the bank that command names.
     - pairing, pacing
   * - C2
     - A 12-element tile cannot compute swapped products, because activations 12 to 15
       have no column.
     - high
     - The tile is fixed at 4x4.
     - random, both operand orders
   * - C3
     - Truncating a negative product had two readings (shift the magnitude, or the two's
       complement value), giving −56 or 0 in a cancellation case.
     - high
     - The product is made two's complement first and then shifted arithmetically, so the
       case gives −56 (code 0xA8).
     - first_update, model tests
   * - C4
     - A SEED_CTRL write decided during ``rst_n`` was completed without a load. With
       SEED_DATA 0xCAFEBABE, ``rst_n`` low for 100 cycles and a SEED_CTRL write to tile 3
       decided inside it, STATUS reads from the sixth ring cycle after the decision
       returned 0x1 during the reset, and tile 3 then rounded with the reset value
       32'h1D87_2B41.
     - medium
     - The acknowledge rises only while ``rst_n`` is high, in the cycle the load is
       registered, and falls with the request at any time. A request that reaches the core
       during ``rst_n`` stays pending with STATUS[1] high and loads the tile after release.
     - seed_in_reset
   * - C5
     - A 4-cycle ``rst_n`` could pass unseen in STATUS[0]. With ``ring_clk`` at 5,020 ps and
       the core-in-reset level rising 15 ps after a ring edge, no ring edge sampled it. With
       STATUS polled back to back, the bench run reset_status found 134 of its 193 resets of 4
       to 8 cycles never reported.
     - medium
     - The core side holds the level 12 ``clk`` cycles past ``rst_n``, 16 cycles (four ring
       cycles) for the shortest reset. The ring side keeps a seen reset in a flag until a
       STATUS read has returned it, and a ring reset sets the flag.
     - reset_status
