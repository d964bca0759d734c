======================
bamberg-mxu interface
======================

The slice talks to the core through three valid/ready streams on ``clk`` (load, command
and result) and one hop of the core's register ring on ``ring_clk``. Every data input is captured by
a register near its pin, and every functional output is driven by a register. The
handshake inputs ``ld_valid``, ``cmd_valid`` and ``res_ready`` pass a few gates of queue
and FIFO control before their registers, within the input budgets of the specification.
The number format, the grid and the pipeline are given in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, held at least 4 cycles
   * - ``ld_valid``
     - in
     - 1
     - ``clk``
     - load beat offered
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - load skid has room
   * - ``ld_last``
     - in
     - 1
     - ``clk``
     - last beat of a fill
   * - ``ld_data``
     - in
     - 256
     - ``clk``
     - one activation column and one weight row
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - command offered
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - command queue has room
   * - ``cmd_data``
     - in
     - 32
     - ``clk``
     - command word
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - vector unit takes the beat
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - beat 15 of a product
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - one output row or column
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, held at least 2 cycles
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring word present
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring word present
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring word
   * - ``scan_en``
     - in
     - 1
     - both, ``shift`` mode
     - scan shift enable, low in ``func`` mode
   * - ``scan_in``
     - in
     - 17
     - ``clk`` (bits 0 to 15), ``ring_clk`` (bit 16)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - ``clk`` (bits 0 to 15), ``ring_clk`` (bit 16)
     - scan chain outputs, tied low in the RTL and stitched after placement


Streams
=======

A transfer takes place at a rising ``clk`` edge at which valid and ready are both high.

- ``ld_ready`` and ``cmd_ready`` are registered and never depend on the valid input in
  the same cycle.
- ``res_valid`` does not depend on ``res_ready``. Once it is high it stays high, and
  ``res_data`` and ``res_last`` stay stable, until the beat is taken.
- The slice takes an input beat only in a cycle with ready high and places no other
  requirement on the valid inputs. Sources should still hold a beat until it is taken,
  as is usual for the protocol.

Load port
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - content
   * - ``ld_data[8i+7:8i]``, i = 0 to 15
     - activation column, byte i is row i
   * - ``ld_data[128+8j+7:128+8j]``, j = 0 to 15
     - weight row, byte j is column j
   * - ``ld_last``
     - this beat ends the fill

Beat k of a fill is written to address k of the bank. A fill ends with the beat that
carries ``ld_last`` or with its 256th beat, and its length (1 to 256) is kept with the
bank. A beat after the 256th without ``ld_last`` starts the next fill.

The load port has a skid of two beats, and ``ld_ready`` is low when the skid is full or
``rst_n`` is low. Beats leave the skid in order, each in the cycle its write launches. A
fill's first write launches in the first cycle in which all of these hold:

- its command and its first beat have both been taken in earlier cycles,
- the last write of the previous fill has launched in an earlier cycle, and
- its bank is empty, as it is from the cycle after the last read of its previous product
  launches.

The rest of the fill then writes one beat per cycle as beats arrive. When the skid is full,
``ld_ready`` is high again in the cycle after the next write launches.

Command port
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[7:0]``
     - K − 1, so K is 1 to 256
   * - ``[8]``
     - bank
   * - ``[9]``
     - swap, 1 = X takes the weight row and Y the activation column
   * - ``[10]``
     - rounding, 0 = nearest even, 1 = stochastic
   * - ``[11]``
     - drain order, 0 = rows, 1 = columns
   * - ``[31:12]``
     - must be zero, ignored

The queue holds two commands. A command leaves it in the cycle its product's first update
issues. For K = 1 that update is also the last, so a last update held for credits keeps its
command in the queue. ``cmd_ready`` is low when the queue is full or ``rst_n`` is low, and it
is high again in the cycle after a command leaves a full queue. The n-th fill since reset
pairs with the n-th command since reset and is written into the bank that command names.

Result port
-----------

Every product gives 16 beats, n = 0 to 15, in order. Products leave in command order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - order
     - beat n
   * - rows
     - ``res_data[8j+7:8j]`` = G[n][j], grid row n
   * - columns
     - ``res_data[8i+7:8i]`` = G[i][n], grid column n
   * - both
     - ``res_last`` high on beat 15 only

Without swap G = C, so row order gives rows of C and column order its columns. With swap
G = Cᵀ.

Take a command accepted in cycle a, with the slice idle, its bank empty and the beats of
its fill offered one per cycle from cycle a on. The first beat of its product is then on the
port (``res_valid`` high) in cycle a + 2K + 14. The fill cannot start before its command,
so K of these cycles are the fill.

The result pins lie in bit order along the two inner edges of the notch, from its inner
corner: ``res_valid``, ``res_ready``, ``res_last`` and ``res_data[0]`` to ``res_data[63]``
east along the horizontal edge on M5, then ``res_data[64]`` to ``res_data[127]`` north
along the vertical edge on M4, all at a pitch of 0.576 um. These positions are fixed by the
frozen outline. The integration notes (Result pin order) give them by byte, and the views
list every bit as read from the routed layout.


Register ring
=============

The ring carries 16-bit words with no back-pressure. The node takes a word in every cycle
in which ``ring_in_valid`` is high.

Packets
-------

A packet is exactly three consecutive valid words after at least one idle cycle
(``ring_in_valid`` low). A valid run of any other length is dropped and not forwarded.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - word
     - content
   * - 0
     - header
   * - 1
     - data[15:0]
   * - 2
     - data[31:16]

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - header bits
     - field
   * - ``[15]``
     - response, 0 = request
   * - ``[14]``
     - write, 0 = read
   * - ``[13:8]``
     - hop count
   * - ``[7:0]``
     - register address

The node acts on a packet as follows.

- A request with hop count 0 is taken. A write updates the register, and a read places
  the register value in the two data words. The packet leaves as a response (bit 15 set)
  with the other header fields unchanged, and a write leaves with its data echoed.
- A request with a nonzero hop count leaves with the count decremented by one.
- A response leaves unchanged.

A slice therefore needs no address straps. Its position on the ring is the hop count that
the controller writes.

The node decides on a packet in the cycle after the idle cycle that follows its third
word. A packet leaves as three consecutive words followed by at least one idle cycle, and
its header appears on ``ring_out_data`` five ring cycles after it was on
``ring_in_data``.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 46

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 32'h4D58_5501
     - identifier
   * - 0x01
     - STATUS
     - RO
     -
     - [0] core in reset, [1] seed transfer busy, other bits 0
   * - 0x02
     - SEED_DATA
     - RW
     - 0
     - seed for the next transfer
   * - 0x03
     - SEED_CTRL
     - WO, reads 0
     -
     - a write with data[3:0] = tile number starts a transfer

Other addresses read 0 and ignore writes, and writes to RO registers are ignored.

STATUS[0] reports core resets. The node's core side raises a core-in-reset level at the
second edge that samples ``rst_n`` low and lowers it at the 14th edge that samples ``rst_n``
high, so the shortest reset (4 cycles) gives a level 16 ``clk`` cycles (four ring cycles)
long. The ring side synchronizes the level, two to three ring cycles late, and keeps a flag
that is set while the synchronized level is high and by a ring reset. A STATUS read returns
the synchronized level ORed with the flag, and then loads the flag with the synchronized
level. Every read up to and including the first one that finds the core out of reset
therefore returns STATUS[0] = 1, and every core reset of 4 cycles or more is returned by at
least one read, whatever the polling interval. After a ring reset the synchronized level
also reads 1 until the synchronizer has caught up.

STATUS[1] is high while the seed request or its synchronized acknowledge is high. It rises in
the cycle after an accepted SEED_CTRL write is decided and, with the core out of reset, falls
five to seven ring cycles later.

A SEED_CTRL write while no transfer is busy copies SEED_DATA and the tile number into the
holding register, and the request rises at the end of the cycle in which the write is
decided. The core then loads the LFSR of tile ``u_tile_<n>`` with that seed, and STATUS[1]
falls once the handshake has completed. A request that reaches the core while ``rst_n`` is
low waits there with STATUS[1] high. The tile is loaded after release (see Resets at the
ports), and STATUS[1] falls four to seven ring cycles after the load. Software polls
STATUS[1] before the next SEED_CTRL write.


Scan ports
==========

Chain j (0 to 15) runs from ``scan_in[j]`` through the four chains of ``u_tile_j`` and a top
segment to ``scan_out[j]`` on ``clk``. Chain 16 runs from ``scan_in[16]`` to ``scan_out[16]``
through the ring domain on ``ring_clk``. In ``shift`` mode both clocks run at 10 ns and
``scan_en`` is high. ``scan_en`` must be low in ``func`` mode.

The stitched layout fixes the lengths: chains 0 to 15 hold 3,134 flops each except chains 5,
10 and 15, which hold 3,135, and chain 16 holds 193, 50,340 flops in all. ``scan_out[5]``,
``scan_out[10]``, ``scan_out[15]`` and ``scan_out[16]`` give the inverse of the data shifted
in, and the other 13 chains give it unchanged. A tester loads a
chain with as many shift cycles as its length. The integration notes (Scan) list each
chain's parts.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - behaviour at the ports
   * - ``rst_n`` low
     - ``ld_ready``, ``cmd_ready`` and ``res_valid`` are low from the cycle after the first
       edge that samples ``rst_n`` low. Skid, queue, banks and FIFO empty, products in
       flight and undelivered results dropped, LFSRs at 32'h1D87_2B41. The ring works on
       and STATUS[0] reads 1. A seed request that reaches the core side waits for release.
       The top's control logic takes ``rst_n`` from the pin, and the tiles and the ring's
       core side take a registered copy one cycle later.
   * - first cycles after ``rst_n``
     - ``ld_ready`` and ``cmd_ready`` rise in the cycle after the first edge that samples
       ``rst_n`` high. A beat or command offered from then on is taken and processed
       normally. A seed request that waited through the reset is registered as a load at
       the second edge that samples ``rst_n`` high, and its tile's LFSR holds the seed from
       the fifth edge on, before any product can drain.
   * - ``ring_rst_n`` low
     - ``ring_out_valid`` low, ring input dropped, SEED_DATA 0, seed request cleared. The
       core keeps computing and the result stream is not affected.
   * - first cycles after ``ring_rst_n``
     - The node's registered input valid resets to 1, so the reset does not count as the
       idle cycle that framing needs. A run whose first word is sampled by the first edge
       that samples ``ring_rst_n`` high is dropped whole. The first packet after an idle
       input cycle is handled normally.


Colliding requests
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - fill and command for one bank, in either order across the ports
     - The order is free. Fill n goes to the bank of command n, and its writes start once
       both have arrived and the bank is empty.
   * - fill before any command
     - Two beats wait in the skid, then ``ld_ready`` stays low until the fill's command is
       accepted.
   * - command naming a bank not yet filled, or the other bank from the one just filled
     - The command waits for its own fill, which goes to the bank it names. No fill is
       diverted and nothing hangs.
   * - two commands in a row naming one bank
     - The second fill waits in the skid until the first product's last read launches,
       writes from the next cycle on, and the second product starts after the fill's last
       write. The array idles for the length of that fill.
   * - K larger than the fill length
     - Addresses at or past the fill length read as zero operands (code 0x00).
   * - K smaller than the fill length
     - The extra beats are written and never read.
   * - K below 16
     - Results are exact. The last updates of consecutive products are at least 16 cycles
       apart, so the slice completes at most one such product per 16 cycles.
   * - rise in K from K1 to K2
     - The array idles for K2 − K1 cycles before the first update of the K2 product, with
       the load stream at one beat per cycle. A fall costs nothing.
   * - ``res_ready`` low near a product's last update
     - The sequencer holds the last update of the next product until the unread rows of the
       previous one have FIFO credits. Updates stop there, the bank stays busy, and no result
       is lost or reordered.
   * - ``cmd_data[31:12]`` nonzero
     - Ignored.
   * - ring packet while ``ring_rst_n`` is low
     - Dropped, not forwarded.
   * - ring reset while the node sends a packet
     - The output is cut. The next node sees a short run and drops it.
   * - ring packet right after ``ring_rst_n`` rises
     - Dropped until the node has seen an idle cycle, as above.
   * - malformed run (one, two, four or more consecutive words)
     - Dropped, not forwarded, and the node is ready for the next packet after an idle
       cycle.
   * - response arriving with hop count 0
     - Forwarded unchanged. Only requests are taken.
   * - SEED_CTRL write while STATUS[1] is high
     - Ignored. The holding register and the transfer in progress are unchanged, and the
       packet still returns as a response with its write data echoed.
   * - SEED_DATA write during a transfer
     - Takes effect for the next transfer only.
   * - ``seed_load`` and ``drain_valid`` at the pins of one tile in the same cycle
     - The load and the LFSR step fall at the same edge. The load wins and the step is lost.
       That beat uses the value before the load, and the next beat of the tile uses the
       seed. The cycle of the load depends on the clock crossing, so the beat that first
       uses a seed written while products drain is not defined. Seeds should be written
       while no product drains.
   * - seed transfer cut by ``ring_rst_n``
     - The request is cleared. The tile is loaded at most once, and only with the written
       seed, depending on whether the core registered the load before the request was
       cleared.
   * - SEED_CTRL written while ``rst_n`` is low, or seed transfer cut by ``rst_n`` before
       its load
     - The request waits at the core side, and STATUS[1] stays high through the reset.
       After release the tile is loaded once with the written seed, and STATUS[1] then
       falls. Every other LFSR holds its reset value.
   * - seed transfer whose load was registered before ``rst_n`` reached the core side
     - The acknowledge stays high until the request falls, so the tile is not loaded
       again. The reset returns its LFSR to 32'h1D87_2B41 like every other, and STATUS[1]
       falls when the handshake completes.


Tile interface
==============

This section is for integration of the hardened ``mxu_tile``. One netlist and abstract
serve all 16 instances. Every port is registered inside the tile except ``clk`` and
``scan_en``, which is buffered only.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, tile tree inside
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, registered in the tile
   * - ``scan_en``
     - in
     - 1
     - ``shift`` mode
     - scan enable, buffered to SE and TE pins
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - tile chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - tile chains 0 to 3, tied low in the RTL
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - one update
   * - ``op_first``
     - in
     - 1
     - ``clk``
     - first update of a product
   * - ``op_last``
     - in
     - 1
     - ``clk``
     - last update of a product
   * - ``op_x``
     - in
     - 32
     - ``clk``
     - byte r is the X operand of local row r
   * - ``op_y``
     - in
     - 32
     - ``clk``
     - byte c is the Y operand of local column c
   * - ``drain_valid``
     - in
     - 1
     - ``clk``
     - drain request
   * - ``drain_index``
     - in
     - 2
     - ``clk``
     - local row (row order) or local column (column order)
   * - ``drain_column``
     - in
     - 1
     - ``clk``
     - 1 = column order
   * - ``drain_stochastic``
     - in
     - 1
     - ``clk``
     - 1 = stochastic rounding
   * - ``drain_data``
     - out
     - 32
     - ``clk``
     - byte l is lane l, zero in every cycle without a result
   * - ``seed_data``
     - in
     - 32
     - ``clk``
     - seed, a bus shared by all tiles
   * - ``seed_load``
     - in
     - 1
     - ``clk``
     - load strobe of this tile

Pin timing, with t the cycle in which an input is at the tile pins:

- An update at the pins in cycle t is in the input register in t+1 (E4), the operand
  register in t+2 (E5), the product register in t+3 (E6) and the accumulator in t+4 (E7).
  With ``op_last`` the shadow holds the product's final value from t+5 on (E8).
  ``op_first`` and ``op_last`` are both high for K = 1.
- A drain request at the pins in cycle t is in the input register in t+1, where it reads
  the shadow and steps the LFSR at the end of the cycle. Its lanes use the LFSR value held
  before that step. The lanes hold \|S\| in t+2 and the mantissa shift and E0 in t+3, and
  the rounded result is on ``drain_data`` in cycle t+4 for one cycle.
- A drain request for product n must therefore be at the pins no earlier than 4 cycles
  after product n's ``op_last`` was, and no later than 3 cycles after product n+1's
  ``op_last`` is.
- In row order lane l takes PE (``drain_index``, l), and in column order PE
  (l, ``drain_index``).
- ``seed_load`` at the pins in cycle t loads ``seed_data`` into the LFSR at the end of
  t+1. A ``drain_valid`` at the pins in the same cycle steps the LFSR at that edge, and
  the load wins, so that step is lost.

The shadow register of each processing element sits behind its own ``mxu_clock_gate``,
the wrapper of the kit's ``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its SE pin.
