==========================
bamberg-mxu specification
==========================

bamberg-mxu is the 8-bit float matrix-multiply slice of the training accelerator.
Each cycle it applies one rank-1 update to a 16x16 output tile, C += a·bᵀ, where a is
an activation column and b a weight row of 16 operands each. After K updates the
finished tile drains through a 128-bit result stream, one output row per beat, while
the next product accumulates.

The slice is built in ASAP7 at 800 MHz as 16 instances of one hardened tile
(``mxu_tile``, instances ``u_tile_0`` to ``u_tile_15``) under the top ``bamberg_mxu``.
Each tile holds 4x4 processing elements. The top holds the command sequencer, eight
256x64 SRAM macros (``fakeram_256x64``) forming two double-buffered operand buffers, the
network that fans each operand byte out to four tiles, the gather that collects 16
results a cycle, and a node of the core's register ring.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - names
   * - levels
     - ``mxu_tile`` (hardened), ``bamberg_mxu`` (top)
   * - clocks
     - ``clk`` (core, 1.25 ns), ``ring_clk`` (register ring, 5.0 ns, asynchronous to ``clk``)
   * - modes
     - ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` high)
   * - resets
     - ``rst_n`` (synchronous to ``clk``), ``ring_rst_n`` (synchronous to ``ring_clk``), both active low
   * - corners
     - SS 0.63 V 100 C (setup and hold), FF 0.77 V 0 C (hold), TT (power and IR drop)
   * - sign-off
     - ``signoff/bamberg_mxu.toml`` and ``signoff/mxu_tile.toml``, each including its locked limits file
   * - throughput figure
     - ``FIGURE cycles_per_k`` from the workload run, read as ``bench_cycles_per_k``

Ports, formats, registers and the outcome of colliding requests are given in the
interface specification. This document covers the function, the structure and the
physical plan.


Number format
=============

Operands are 8-bit floats with a sign, a 4-bit base-4 exponent of bias 8 and a 3-bit
explicit mantissa, in the form described in *AetherFloat Family for AI Accelerators*
(sections 1, Architectural Foundations, and 2, Format Specifications: AF8 and AF16).
Unlike the E4M3 and E5M2 encodings described in the FP8 overview article (section How
FP8 encodes numbers), there is no hidden leading one, so subnormal values need no special
case. The same article (section Limitations and failure modes) notes that rounding,
saturation and NaN handling differ between vendors, so we fix every bit below. The Python
reference model (``model/mxu_model.py``) is the executable form of this section.

Operand codes
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - definition
   * - sign
     - s = x[7]
   * - magnitude
     - m[6:0] = x[6:0] when s = 0, ~x[6:0] when s = 1
   * - exponent, mantissa
     - E = m[6:3], M = m[2:0]
   * - value
     - (−1)^s · (M/2) · 4^(E−8)
   * - NaN
     - m = 0x7F (codes 0x7F and 0x80)
   * - zero
     - M = 0, for every E and both signs (0x00, 0xFF, 0x08 and others)
   * - largest finite
     - m = 0x7E, 3·4^7

Because a negative code holds its magnitude inverted, normalized codes (E = 0 or M ≥ 2)
order as signed integers. Unnormalized codes do not. For example 0x1F (3.5·4^−5) is larger
than 0x21 (2·4^−5), and 0x08, a zero, lies below 0x01. Writeback produces only normalized
codes.

Products
--------

The product of codes a and b is exact:

- nan = nan(a) or nan(b)
- P = Ma·Mb (0 to 49), sign = sa xor sb
- zero = (P = 0) and not nan
- Ep = Ea + Eb − 17 (−17 to 13), value (−1)^sign · P · 4^Ep

The hardware carries the biased exponent e = Ea + Eb (0 to 30).

Accumulator update
------------------

Each processing element holds a 40-bit two's-complement significand S, the base-4
exponent L of its least significant digit and a sticky NaN flag. The value is S·4^L.
The hardware stores Lb = L + 29 (0 to 30, 5 bits). One product (e, P, sign, nan, zero)
updates the state as follows.

- A zero or NaN product leaves S and Lb unchanged and ORs its NaN bit into the flag.
- Otherwise the exponent rises to Lb' = max(Lb, e), which is L' = max(L, Ep − 12).
- S is shifted right arithmetically by 2(Lb' − Lb) bits. A shift of 40 bits or more
  gives 0 or −1 by the sign.
- The product is made two's complement first, sp = −P when sign is set and +P otherwise.
- sp is placed at bit q = 24 + 2(e − Lb'). When q ≥ 0 it is shifted left by q. When
  q < 0 it is shifted right arithmetically by −q, which rounds toward minus infinity,
  so a small negative product adds −1 and never 0.
- S' = S + placed sp.

Alignment is in 2-bit steps, and shifted-out bits are truncated without a sticky bit.
A product is placed at most at bit 24, so it occupies bits 29 and below. For K ≤ 256 the
sum stays below 256 · 49 · 2^24 < 2^38 in magnitude, and the 40-bit significand cannot
overflow. Bit 39 of S therefore always equals bit 38, and the shadow copy keeps only
bits 38 to 0.

First update
------------

The first update of a product starts from S = 0, Lb = 0 (L = −29) and a clear NaN flag,
and then applies the rule above. The state of the previous product never leaks into the
next one. A zero first product leaves S = 0 and Lb = 0, the lowest value of e, so the first
nonzero product sets L. A NaN first product sets the flag, which then holds for the rest of
the product.

Writeback
---------

Writeback normalizes once, rounds once and saturates.

1. A set NaN flag gives code 0x7F.
2. S = 0 gives code 0x00.
3. Otherwise sign = (S < 0), V = \|S\| and msb is the index of the leading one of V.
   For a result exponent E the mantissa shift is sh(E) = 2E − 2Lb + 41, which is always
   odd. The kept mantissa is q = V >> sh (V << −sh when sh < 0, exact), and the fraction
   is the sh bits below it.
4. The exponent is E0 = max(0, ceil((msb + 2Lb − 43) / 2)), the smallest E ≥ 0 at which
   the truncated mantissa fits in three bits. Rounding is done at E0 and at no other
   exponent.
5. To round to nearest even, half is bit sh−1 of V (0 when sh ≤ 0), sticky is the OR of
   the bits below it (0 when sh ≤ 1), and up = half and (sticky or q[0]).
6. To round stochastically with an 8-bit random value r, f8 is bits sh−1 down to sh−8 of
   V (bits below 0 read as 0, and f8 = 0 when sh ≤ 0), and up = (f8 + r ≥ 256). Fraction
   bits below sh−8 are dropped.
7. q' = q + up. When q' = 8 the result is E = E0 + 1, M = 2. Otherwise E = E0, M = q'.
8. When E > 15, or E = 15 and M = 7 (which would read as NaN), the result saturates to
   magnitude 0x7E. Otherwise the magnitude is {E[3:0], M[2:0]}.
9. The code is {0, magnitude} for a positive result and 0x80 | ~magnitude for a negative
   one. A nonzero accumulator that rounds to M = 0 keeps its sign (0x00 or 0xFF).

For a normalized result M is 2 to 7, since a base-4 mantissa M/2 lies in [1, 4).

Stochastic rounding source
--------------------------

Each tile has one 32-bit Galois LFSR for the polynomial x^32 + x^22 + x^2 + x + 1,
shifting right::

    next = (s >> 1) ^ (s[0] ? 32'h8020_0003 : 32'h0)

Its reset value is 32'h1D87_2B41 in every tile. A seed write over the ring loads any
32-bit value. A zero seed stops the sequence, and stochastic rounding then truncates.

- Lane l (0 to 3) of the tile uses byte l of the LFSR, r = s[8l+7:8l].
- The LFSR steps once per drain beat of its tile, in either rounding mode. The beat uses
  the value held before its step.
- Every tile drains four beats per product, so beat m (0 to 3) of a tile within a product
  uses the LFSR value after 4n + m steps, where n counts the products that tile has
  drained since reset or since its last seed load.
- When a seed load and a step meet in one cycle, the load wins and the step is lost.

This follows the vector-shared stochastic rounding of *AetherFloat Family for AI
Accelerators* (section 5, Quantization and Vector-Shared Stochastic Rounding), with one
LFSR shared by the four output lanes of a tile.

Worked cases
------------

These cases are part of the testbench and of the model tests.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - updates of one accumulator
     - final state
     - code
   * - 0x7E·0x7E (+36 at e = 30), then 0x7E·0x81 (−36 at e = 30), then fourteen
       0x01·0xFE (−1 at e = 0), K = 16
     - S = −14, L = 1 (value −56)
     - 0xA8
   * - after a product of 0x7E·0x7E in the same element, 0x00·0x42 first, then fifteen
       0x42·0x42 (1.0·1.0), K = 16
     - value 15, rounds to 16
     - 0x52

In the first case each −1 product lands at q = −36 and the arithmetic shift keeps it at
−1. Shifting the magnitude instead would give 0 and a result of 0x00.


Products and the grid
=====================

A command names K (1 to 256), a bank, the operand order, the rounding mode and the drain
order. Its product uses updates k = 0 to K−1. Update k reads address k of the bank and
gives the activation column a_k (byte i is row i) and the weight row b_k (byte j is
column j). Addresses at or past the fill length read as zero operands (code 0x00).

Without swap X_k = a_k and Y_k = b_k. With swap the network exchanges them, X_k = b_k and
Y_k = a_k, so the grid computes Cᵀ. The grid element is

    G[i][j] = accumulation over k, in k order, of X_k[i] · Y_k[j], then writeback.

Processing element (i, j) sits in tile (r, c) = (i/4, j/4), tile number t = 4r + c
(instance ``u_tile_<t>``), at local row i mod 4 and local column j mod 4. X byte i goes
to the four tiles of tile row i/4 and Y byte j to the four tiles of tile column j/4, so
each operand byte reaches four tiles.

Every product drains in 16 beats. The order is chosen per command.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - order
     - beat n carries
     - source
   * - row (cmd[11] = 0)
     - grid row n, byte j = G[n][j]
     - tiles (n/4, c) for c = 0 to 3 drain local row n mod 4, lane l gives G[n][4c+l]
   * - column (cmd[11] = 1)
     - grid column n, byte i = G[i][n]
     - tiles (r, n/4) for r = 0 to 3 drain local column n mod 4, lane l gives G[4r+l][n]

Each tile takes part in four beats of a product, in beat order, so each LFSR steps four
times per product in either order.

Tile size
---------

The requirements accept 12 to 20 processing elements per tile. We fix the tile at 4x4
for two reasons:

- A 12-element tile (4 rows by 3 columns) cannot compute swapped products. With swap
  the 16 activation bytes become the Y operands, which need 16 grid columns, and the
  tile grid then offers only 12 (activations 12 to 15 have no column).
- 20 elements would need 160-bit rows, more than the 128-bit buffers, load beat and
  result beat, and ten SRAMs.

Synthesis gives the 4x4 tile 24,880 cells (3,014 um² of cell area), 13% over the 22,000
estimate (see Cells and tile side). The array is the tile's only sizing parameter, and the
two reasons above leave no other choice, so the tile stays at 4x4 and the outline grows
with the measured tile instead.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - function
   * - ``mxu_load``
     - top
     - load port with its two-beat skid, fill counter, bank states, SRAM writes
   * - ``mxu_sequencer``
     - top
     - command queue, update issue, SRAM reads, drain issue, FIFO credits
   * - ``mxu_sram``
     - top
     - E0 address register and ``fakeram_256x64``, eight instances ``u_sram_0`` to ``u_sram_7``
   * - ``mxu_network``
     - top
     - operand capture, zero fill past the fill length, swap, replicated update and drain
       registers
   * - ``mxu_gather``
     - top
     - order select and OR of tile outputs, result FIFO, result port
   * - ``mxu_ring``
     - top
     - ring node, register map, seed transfer into the core domain
   * - ``mxu_tile``
     - tile
     - 4x4 ``mxu_pe``, input registers, four ``mxu_drain_lane``, one ``mxu_lfsr``
   * - ``mxu_pe``
     - tile
     - operand registers, multiplier, align-add accumulator, shadow accumulator
   * - ``mxu_clock_gate``
     - both
     - wrapper of the kit's ICG cell ``ICGx1_ASAP7_75t_R``, sized up in the tile's layout
   * - ``mxu_sync``
     - top
     - two-flop synchronizer

SRAM ``u_sram_<n>`` has n = 4·bank + 2·buffer + half, where buffer 0 holds activations,
buffer 1 weights, and half 0 bytes 0 to 7. A bank read therefore gives a whole column and
a whole row from four macros.

Clock gating
------------

Wide data registers that load only on some cycles sit behind ``mxu_clock_gate``, with the
register's load condition as the enable:

- top: the two load skid slots, the E2 capture register, the 15 result FIFO rows and the
  ``res_data`` register
- tile: the shadow accumulator of each processing element

All other registers are clocked directly.

Update pipeline
---------------

Stages are counted from E0, the cycle in which the address register beside the macros
holds the read address. The sequencer issues the update in the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - stage
     - place
     - register
   * - E0
     - top, ``mxu_sram``
     - SRAM address and chip enable, with the update controls in the sequencer
   * - E1
     - SRAM
     - array read, data at the macro outputs
   * - E2
     - top, at the SRAM pins
     - operand capture, zeroed for addresses past the fill
   * - E3
     - top, channel beside the tile
     - after the swap mux, X and Y registers replicated per tile, with the update controls
   * - E4
     - tile, at its pins
     - ``op_x``, ``op_y``, ``op_valid``, ``op_first``, ``op_last``
   * - E5
     - tile, PE
     - operand registers at the multiplier
   * - E6
     - PE
     - signed product and both alignment shifts, with the accumulator exponent tracked one
       stage early
   * - E7
     - PE
     - accumulator, the one-cycle align-add loop
   * - E8
     - PE
     - shadow accumulator, loaded at the end of E7 by the last update of a product

An operand thus reaches its multiplier register in E5, five cycles after its address is
launched, which is the latest the requirements allow. The shadow of a product is
valid from E8 of its last update until E7 of the next product's last update.

Drain pipeline
--------------

Stages are counted from D0, the cycle in which the sequencer's drain register holds a
request (beat, order, rounding mode).

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - stage
     - place
     - register
   * - D0
     - top, sequencer
     - drain request
   * - D1
     - top, channel beside the tile
     - request at the tile pins (``drain_valid``, ``drain_index``, ``drain_column``, ``drain_stochastic``)
   * - D2
     - tile
     - input register. The shadow row is read and \|S\| formed, and the LFSR steps at the end
       of the cycle.
   * - D3
     - tile, drain lane
     - read register (\|S\|, Lb, NaN flag, rounding byte). The leading digit and E0 are found.
   * - D4
     - tile, drain lane
     - stage register (mantissa shift, E0). The mantissa is shifted, rounded and saturated.
   * - D5
     - tile
     - ``drain_data``, zero in every cycle without a result
   * - D6
     - top, spine north end
     - gather register, the order select and the OR of four tiles per 32-bit group
   * - D7
     - top, spine north end
     - ``res_data``, loaded from D6 when the FIFO is empty and through a FIFO row otherwise

Each drain lane has three stages. The first two end in the lane registers of D3 and D4,
and the third ends in the tile output register of D5.

A drain request reads the shadow three cycles after it issues, and a last update loads the
shadow at the end of the eighth cycle after it issues. A drain request for product n must
read the shadow between E8 of product n's last update and E7 of product n+1's last update.
With these last updates issued in cycles d and d', the drain requests of product n may
therefore issue from cycle d + 6 to cycle d' + 5.


Flow control
============

Banks and pairing
-----------------

Each bank (its activation and weight halves together) is empty, filling, full or being
read. The n-th fill since reset pairs with the n-th command since reset, and the fill is
written into the bank that its own command names. The same traffic therefore gives the same
pairing whatever the relative timing of the two ports.

- Commands wait in order in a queue of two. A command leaves the queue in the cycle its
  product's first update issues. For K = 1 that update is also the last, so a last update
  held for credits keeps its command in the queue.
- A fill's first write waits until its command has been accepted and its bank is empty.
  Beats may wait meanwhile in the load port's two-beat skid.
- Beat k of a fill writes address k. A fill ends with ``ld_last`` or with its 256th beat.
  Its length (1 to 256) is kept with the bank, and the bank is then full.
- A product starts when its bank is full and the previous product's updates have issued.
  Its first read may launch in the cycle after the last write of its fill.
- Updates issue one per cycle, back to back across products.
- A bank is empty again in the cycle its product's last read address launches, and the
  first write of the next fill to it may launch in the following cycle.
- Each SRAM has one port, so a bank is never read and written in the same cycle.
- Swap, rounding mode and drain order travel with each product, so consecutive commands
  may differ.

Result FIFO and credits
-----------------------

The result FIFO holds 16 rows of 128 bits, 15 stored rows and the ``res_data`` register
at its head. A credit counter in the sequencer starts at 16. A drain request takes a credit
when it issues, and the credit comes back through a register in the cycle after its row is
taken at the result port. Every row requested therefore has a place even if ``res_ready``
falls.

The sequencer decides on the last update of a product in the cycle in which it would issue.
It issues only when all of these hold:

- the previous product has started draining,
- at most six of its rows are still to be requested, one for each issue cycle up to five
  cycles after this one, and
- the credits held now cover those rows.

Those rows then drain without a gap, because no other request can take their credits, so
every row is read before the shadow is loaded again. A product starts draining six cycles
after its own last update issues, or later if the previous product is still draining.

The depth follows from the worst case, K = 16 with ``res_ready`` held high, in which the
drain runs one row per cycle without a gap. At the decision cycle credits are held as
follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - held by
     - credits
   * - rows in D0 to D7, one per stage
     - 8
   * - credit in the return register
     - 1
   * - rows of the previous product still to be requested
     - 6
   * - total needed
     - 15
   * - FIFO depth
     - 16

A credit is back in the counter ten cycles after the request that took it, so at most nine
are out while the drain runs freely. At K = 16 the next last update finds ten rows
of the previous product requested, six left and seven credits held, so it issues and the
last updates stay 16 cycles apart. For K > 16 fewer rows are left, max(0, 22 − K) when
products follow back to back. So with ``res_ready`` high no update and no drain request
waits for a credit when K ≥ 16. Each register added to the drain path or to the credit
return needs one more credit, and the spare credit covers one such register.

When ``res_ready`` is low the FIFO fills, credits run out and the sequencer holds the next
product's last update. Updates stop at that point, its bank stays busy, and no result is
lost or reordered. Once rows leave the FIFO the held update issues.


Throughput
==========

With the host alternating banks and keeping both ports busy, the slice completes one
16x16xK product every K cycles for a sustained K from 16 to 256, and the drain is hidden.

- A fill can overlap only the product before it, because the bank it needs is busy
  with the product before that. A fill of F beats following a product of K cycles
  therefore idles the array for max(0, F − K) cycles, so a rise from K1 to K2 costs
  K2 − K1 cycles. A fall costs nothing.
- For K < 16 the drain sets the pace. The last updates of consecutive products are at
  least 16 cycles apart, so such products run at one per 16 cycles.
- A load stream slower than one beat per cycle delays each product by the shortfall of
  its fill.

The workload run holds K at 256, 128, 64, 32 and 16 in turn, several products each. For
each K it takes the cycles between the first result beats of the first and last products
and divides them by the sum of K over all products but the first. It prints the largest of
these ratios as ``FIGURE cycles_per_k``, which is 1.000 when no cycle is lost. The limit is
1.0.


Latency
=======

With the slice idle and ``res_ready`` high, the first beat of a product is on the result
port (``res_valid`` high) 10 cycles after its ``op_last`` is at the tile pins, which is
K + 12 cycles after E0 of its first read. The latency from the command port is given in the
interface specification.


Resets
======

Both resets are synchronous and active low, because the ASAP7 scan flop (SDFH) has no
asynchronous reset. Only control state is reset. Data registers, SRAM contents, the
accumulators and the seed holding register are not. A reset of either domain alone is
defined, and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` low (at least 4 ``clk`` cycles)
     - ``ld_ready``, ``cmd_ready`` and ``res_valid`` low. Banks, command queue and result
       FIFO empty, products in flight dropped, every LFSR back to 32'h1D87_2B41. The top's
       control logic takes ``rst_n`` from the pin. The tiles and the ring's core side take
       a copy registered in the top one cycle later, and each tile registers it once more
       before use. The ring keeps working, STATUS[0] reports the reset, and a seed request
       that reaches the core side waits for release.
   * - ``ring_rst_n`` low (at least 2 ``ring_clk`` cycles)
     - ``ring_out_valid`` low, ring input dropped, ring registers to their defaults, seed
       request cleared. The core keeps computing. After release the node drops words
       until it has seen one idle input cycle.

Core reset status
-----------------

The ring node's core side raises a core-in-reset level while ``rst_n`` is low and holds it
for 12 ``clk`` cycles after release (``RESET_HOLD``). The shortest reset of 4 cycles then
gives a level of 16 ``clk`` cycles (20 ns), four ring cycles, which a two-flop synchronizer
in the ring domain cannot miss at any phase of the two clocks.

The ring side keeps a reset it has seen in a flag until a STATUS read has returned it, so a
controller learns of every core reset of 4 cycles or more whatever its polling interval.
STATUS[0] is the synchronized level ORed with the flag. A STATUS read loads the flag with
the synchronized level, so it clears the flag unless the core is still seen in reset. A ring
reset sets the flag, because a core reset during a ring reset cannot be seen. After either
reset STATUS[0] therefore reads 1 up to and including the first read that finds the core
out of reset.

Seed transfer
-------------

A SEED_CTRL write copies SEED_DATA and the tile number into a holding register and
raises a request. The transfer into the core domain is a four-phase level handshake with
two-flop synchronizers (``mxu_sync``) on the request and the acknowledge.

- The core loads the named tile's LFSR only when it sees the synchronized request high
  while its acknowledge is low and ``rst_n`` is high. The acknowledge rises in the cycle
  the load is registered.
- The acknowledge falls when the synchronized request is low, in or out of reset, and the
  ring side drops the request when it sees the acknowledge.
- The holding register changes only on a SEED_CTRL write accepted while no transfer is
  busy, so it is stable whenever the request is high.
- A ring reset clears the request without making a rising edge.
- The core-side request synchronizer and the acknowledge are not reset by ``rst_n``. A
  request that reaches the core during ``rst_n`` therefore stays pending, with STATUS[1]
  high, and loads the tile after release. An acknowledge that is already high when
  ``rst_n`` falls stays high until the request falls, so a transfer loaded before the reset
  is not loaded again.

So no load happens without a pending SEED_CTRL write, each accepted write loads its tile at
most once, and no load uses data other than the last written seed and tile. After a core
reset every LFSR holds its reset value, except that of a tile whose transfer was pending at
release, which is loaded with the written seed. The load reaches the tile on
``seed_data`` and its own ``seed_load`` strobe. The port timing around both resets and the
seed cases at their edges are given in the interface specification.


Scan
====

Every flop is scanned (ASAP7 SDFH). The tile has four chains. Top chain j (0 to 15) runs
from ``scan_in[j]`` through chains 0 to 3 of ``u_tile_j`` in turn and then through a top
segment to ``scan_out[j]``. Chain 16 holds the ring domain on ``ring_clk``, so no chain
crosses a clock domain.

- ``scan_en`` is buffered at the tile and never registered. A registered scan enable
  would itself shift and corrupt the chains, so no SE or TE pin is driven by a flop.
- Clock gates take ``scan_en`` on the SE pin of the ICG cell.
- The top segments and chain 16 are stitched after placement by our placement-aware
  script, which never ends a chain on a synchronizer's first stage. In the RTL the top
  ``scan_out`` bits are tied low.
- Within a top segment the chain takes the flops behind one clock gate before it moves
  to the next gate's. Each gated branch has a subtree of its own, and a chain that
  changed branch at nearly every flop left 4,676 scan inputs with hold misses after the
  first clock tree.
- The four tile chains are stitched in the tile flow.

The scan shift simulation runs every chain on the routed netlists in ``shift`` mode.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - mode
     - ``clk``
     - ``ring_clk``
     - notes
   * - ``func``
     - 1.25 ns
     - 5.0 ns
     - asynchronous clock groups, ``scan_en`` low
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` high, chains on their own clock only

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV. Setup is met at SS
and hold at SS and FF.

The ring and core domains meet only at three synchronized signals (the seed request, its
acknowledge and the core-in-reset status) and at the seed holding register. The holding
register is read in the core domain without a synchronizer because it is stable whenever
the request is high. Its path is constrained by a maximum delay of one ``clk`` period
instead of a clock relation.


Floorplan
=========

Outline and grid
----------------

The outline is an L, a 3:2 bounding rectangle of width W = 1.5 H less its northeast
quarter, which the vector unit occupies. We lay it on a grid of 6 columns by 4 rows of
pitch p = t + c, where t is the tile side and c the channel.

The outline is frozen with the RTL, at the measured tile (see Cells and tile side):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - frozen value
   * - tile side t
     - 76.68 um (core 74.52 um square at 58% utilization, 1.08 um margin on each side)
   * - channel c
     - 10 um
   * - pitch p = t + c
     - 86.68 um
   * - bounding rectangle W x H
     - 6p x 4p = 520.08 x 346.72 um (180,322 um²)
   * - notch (vector unit)
     - x = 260.04 to 520.08 um, y = 173.36 to 346.72 um; inner corner at (3p, 2p) =
       (260.04, 173.36) um
   * - spine
     - 106.6 um wide, from the southwest tiles' east edge (x = 163.37 um) to the
       southeast tiles' west edge (x = 270.00 um), and 173.36 um high, from the south
       edge to the notch
   * - tile die area
     - 76.68 x 76.68 um = 5,880 um²

The southeast tiles stand flush with the core's east edge, 9.96 um east of their grid
places, which widens the spine by that much. The locked limits hold this outline as goals:
a die of at most 180,400 um² for the block and at most 5,900 um² for the tile.

The plan started from a first estimate of t = 67 um, c = 10 um, p = 77 um and
W x H = 462 x 308 um, with the inner corner at (231, 154) um. That estimate is kept here only
as the starting point; the figures below use the frozen outline.

Columns are numbered 0 to 5 from the west and rows 0 to 3 from the south. The northeast
quarter (columns 3 to 5, rows 2 and 3) is outside the block, which leaves 18 places:

- the spine, column 2 in rows 0 and 1, from the south edge up to the L's inner corner at
  (260.04, 173.36) um, the centre of the bounding rectangle,
- four tiles in the southwest quadrant, six in the southeast and six in the northwest.

Spine
-----

The eight SRAMs (16.72 x 42 um each) stand in the spine in three columns from the south
edge up: three each in the west and middle columns and two in the east column, up to
y = 126.86 um of the spine's 173.36 um height. Stacked SRAMs stand 0.288 um (six M4
tracks) apart, because an upper SRAM's lowest pin lies 48 nm above its lower edge, too
close to the obstruction of an SRAM abutted below. The westmost column (x = 164.36 to
181.08 um) is mirrored so that its pins face the middle column (x = 193.08 to 209.80 um)
across a shared pin channel of 12 um. The east column (x = 209.80 to 226.52 um) stands
back to back with the middle one and faces a pin channel of 43.5 um on the spine's east
side. The three columns take 62.2 um of the 106.6 um spine width. (In the first estimate
they took 50 of 77 um, with an east pin channel of about 15 um.)

- Load and command port registers, the E2 capture registers and hold buffers sit in
  those pin channels, next to the macro pins.
- The swap mux with its fan-out buffers, the D6 gather registers and the result FIFO sit
  in the north end of the spine, above the macro halo.

Tiles and channels
------------------

Tile signal pins are all on one edge, on M5. Tiles in rows 0 and 2 are placed R0 with pins
north, and tiles in rows 1 and 3 are mirrored (MX) with pins south, so every tile faces a
horizontal channel at y ≈ p or y ≈ 3p.

- Those two channels hold the E3 and D1 registers of the tiles beside them, the top's
  repeaters and the taps of the top clock tree.
- Vertical channels carry wires only, because their rows are too short for taps.
- The top routes over the tiles on M6 and M7.
- The result FIFO and the result port registers sit at the spine's north end, which is
  the L's inner corner and lies beside the result pins. A strip along the notch's
  horizontal inner edge was planned for them, but a placement fence there broke global
  placement, and the measured spine is wide enough (see the next section).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - edge
     - pins
   * - south, below the spine
     - ``ld_*``, ``cmd_*``, ``clk``, ``rst_n``, ``scan_en``, and ``scan_in``, ``scan_out``
       of chains 0 to 3, 5 to 7, 10, 11, 15 and 16
   * - west, beside the channel at y ≈ p
     - ``ring_*`` (including ``ring_clk`` and ``ring_rst_n``)
   * - west, beside the channel at y ≈ 3p
     - ``scan_in``, ``scan_out`` of chains 4, 8, 9, 12, 13 and 14, which start in the
       tiles beside that channel
   * - notch, both inner edges
     - ``res_*``, with ``res_data`` bits in order along the two edges

North and east edges carry no pins. Along the south and west edges a pin stands on a
track that keeps 0.1 um from the grid's M5 strap pairs (those of the core grid and, below
the SRAM columns, those of the SRAMs' grid) and 0.06 um from the row rails, whose via
stacks lie on the first strap beside the west edge.

Clock tree
----------

The clock enters on the south edge at the spine. The top tree runs up the spine and along
the two horizontal channels to each tile's clock pin, and the SRAM clock pins hang on the
register tree. Each tile builds its own tree, so the top tree aims each tile clock pin at
the top registers' mean latency less the tile's mean insertion delay to its registers at
SS, which the tile's view step measures beside its Liberty view. Each tile clock pin has
a leaf buffer of its own, because a leaf net that reached several tiles 86.7 um apart
had 557 ps of slew once it was routed. Tile and top registers then share one arrival, and top-to-tile hold needs no bulk of
hold buffers in the 10 um channels. Balancing to the tile pins instead would clock tile
registers about 85 ps late (the first estimate of the tile insertion delay) and leave
about 50 ps of hold to repair at FF on the short nets. Flat timing judges the skew that
remains.

Both trees are planned for power, because the clock toggles every cycle and the flow's stock
tree built them from BUFx24 cells. Tree cells are LVT.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - part
     - tile
     - top
   * - leaves
     - BUFx8, up to 16 registers within 20 um (about 16 fF with the wire, 42 ps of slew at SS)
     - BUFx8, up to 10 registers within 30 um (about 15 fF)
   * - trunk
     - BUFx8 and BUFx12f, BUFx8 root
     - BUFx12f root and repeaters every 50 um, a leaf buffer for each tile clock pin
   * - gated branches
     - the clock gate (ICGx3) drives its leaf buffers directly
     - a BUFx12f root under each gate
   * - levels to a register
     - 5, gated and free alike
     - set by the tree builder

The tree builder gives every gated net a tree of its own, rooted in the root buffer's cell,
so the root's size reaches every gated branch. In the tile, a gated register would sit
behind the gate and two buffers, against one leaf buffer for a free register on the same
trunk buffer. The tile's flow therefore removes the gated root buffer after the tree is
built and sizes the gate to drive the leaves. ICGx3 puts gated and free registers within
1 ps of each other at SS after the tree, and within 2.3 ps in the routed tile, where the
stock tree had them 15 ps late at global route.

The routed tile's tree (``make tile-clock-report TILE_CLOCK_STAGE=6_final``, power on the
workload at TT, commit ``93b6dda``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - tree cells
     - 222 BUFx8, 4 BUFx12f
     -
     -
   * - mean register clock arrival from the pin (ps)
     - 179.4
     - 130.1
     - 102.7
   * - spread over the 2,824 registers (ps)
     - 18.0
     - 13.3
     - 11.9
   * - gated minus free registers (ps)
     - +2.3
     - -0.5
     - -2.3
   * - worst clock slew (ps)
     - 44.2
     - 33.6
     - 28.9
   * - clock tree power (mW)
     -
     - 1.23
     -

Power grid
----------

The tile has power straps on M5 and routes signals on M1 to M5. The top routes signals up
to M7, and its grid uses M8 and M9 with stacked vias down to the tile straps. The M8 and
M9 strap pairs run at a sixth of the place pitch (14.4 um), one pair centred on each
channel, so that no M5 strap carries current more than about 7 um to M8. Over the
SRAMs a vertical M5 grid meets the macros' horizontal M4 supply rails. The static IR-drop
budget of 3% per rail is split 1% (7 mV at 0.7 V) to the tile and 2% (14 mV) to the top,
because the two drops add.


Sizes and margins
=================

Cells and tile side
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - measured (frozen RTL, synthesis)
     - first estimate
   * - tile
     - 24,880 cells, 3,014 um² of cell area
     - 22,000 cells, about 2,600 um²
   * - top
     - 14,926 cells of its own, 2,287 um² of cell area
     - 10,000 cells
   * - slice
     - 16 · 24,880 + 14,926 = 413,006 cells
     - 16 · 22,000 + 10,000 = 362,000 cells
   * - SRAM
     - 8 · 702 um² = 5,618 um² (16.72 x 42.00 um each)
     - 8 · 702 um² = 5,620 um²

The counts are those of the synthesis reports of each level (Yosys statistics), standard
cells only: the top's count leaves out its 16 tile instances and 8 SRAM macros. The
specification's figures are these measured ones; the first estimates, which set the plan's
outline, are kept beside them.

The tile side follows from the tile's cells after the scan swap, which replaces each flop
by its scan flop: 3,219.7 um² at 58% utilization need a core of 74.52 um square (276 rows),
and 1.08 um margins on each side give t = 76.68 um. At the first estimate, 2,600 / 0.58 ≈
4,480 um² gave t = 67 um. The outline that follows from t is in Outline and grid.

The top's 4,926 cells over its estimate lie mostly in the gather and the network, which
hold 10,958 of its cells, more than the whole estimate:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - unit
     - cells
     - registers
     - largest parts
   * - ``u_gather``
     - 6,654
     - 2,223
     - the result FIFO's 15 rows of 128 bits (1,920 registers) with its read mux, the
       128-bit D6 gather register and the 128-bit ``res_data`` register
   * - ``u_network``
     - 4,304
     - 1,418
     - the E3 operand registers of the 16 tiles (``op_x`` and ``op_y``, 1,024), the E2
       capture registers (256), the swap mux and the drain requests
   * - ``u_sram_*`` (8)
     - 1,344
     - 592
     - the address registers (64) and the 512 read-data registers beside the macros
   * - ``u_load``
     - 1,313
     - 553
     - the load slots (512 registers)
   * - ``u_ring``
     - 739
     - 233
     - the ring node, seed transfer and synchronizers
   * - ``u_sequencer``
     - 428
     - 83
     - the command slots and counters
   * - top level
     - 144
     - 49
     - the reset synchronizers, clock gates and glue

The register file of the FIFO alone is 1,920 of the 14,926 cells, and each register brings
its share of the 15-way read mux and enable logic. The estimate did not itemize the units,
so the table gives no per-unit excess. No function was added or removed to reach either
figure.

Channels
--------

The channel width must stay at or below 12 um. We take c = 10 um and check what it must
hold.

- Each tile needs 72 channel registers (64 operand bits, 3 update controls and 5 drain
  request bits), about 26 um² of scan flops. The channel at y ≈ p serves ten tiles over
  5p = 433 um. With 1 um keep-outs each side its 8 um of rows hold about 3,470 um², and
  the registers plus twice their area in repeaters and hold buffers fill about 22%.
  The channel at y ≈ 3p serves six tiles over 3p = 260 um at the same density. (At the
  first estimate: 385 and 231 um, about 25%.)
- The FIFO holds the 1,920 flops of its 15 rows (about 700 um²), the read mux (about
  190 um²) and the ``res_data`` register. With the estimated 77 um spine its north end
  would have been too full, so the plan first put the FIFO in a strip under the notch.
- At the frozen outline (t = 76.68 um, p = 86.68 um) the spine is 106.6 um wide. Its
  north end (107 x 47 um of rows, 4,835 um²) holds the FIFO, the swap mux and the gather
  registers at 20.3% utilization after placement.

Timing budgets
--------------

The period less the setup uncertainty leaves 1,220 ps.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - path
     - budget
     - what it holds
   * - ``ld_*``, ``cmd_*`` inputs (600 ps outside)
     - 620 ps
     - wire to a port register within 20 um of the pin
   * - ``res_*`` outputs (450 ps outside)
     - 770 ps
     - port register at the spine's north end beside the pins
   * - ring ports (2.5 ns outside)
     - 2,470 ps
     - about 160 um of wire to the ring node
   * - issue to E0
     - 1,220 ps
     - issue logic in the sequencer and the wire up the stack to the address registers in
       ``mxu_sram``
   * - E0 to the SRAMs
     - 1,220 ps
     - a short hop plus the macro setup, 50 ps typical and 55 ps with the 10% derate
   * - E1 to E2, SRAM read
     - 1,220 ps
     - 240 ps access (218 ps typical plus the 10% derate) and the capture setup
   * - E2 to E3, swap and fan-out
     - 1,220 ps
     - swap mux and up to 4p ≈ 300 um to the channel register of the farthest tile, on M6 and M7
   * - D0 to D1, drain request
     - 1,220 ps
     - up to 300 um from the sequencer to the channel register of the farthest tile
   * - E3 to E4, into the tile
     - 1,220 ps
     - a short hop across the channel to the pin and input register
   * - E7, accumulator loop
     - 1,220 ps
     - 2-bit-step shift and 40-bit add, the tightest path (the exponent compare is done in E6)
   * - D5 to D6, drain
     - 1,220 ps
     - about 300 um plus an OR of four and the order select
   * - D6 to D7, result
     - 1,220 ps
     - a short hop inside the spine's north end to the FIFO rows and ``res_data``

The macro timing comes from a typical-only view, so every figure on the E0 to E2 paths is
an estimate until a slow-corner view exists.

Vt mix
------

SLVT cells must stay at or below 28% of all cells. The tiles hold 96% of the slice's cells
(16 · 24,880 of 413,006 at synthesis), so we hold each level to 28% of its own cells
(6,966 per tile and 4,179 in the top at the measured sizes; 6,160 and 2,800 at the first
estimate), and the sum then meets the limit. The accumulator loop is the main user, and repair swaps to SLVT
only cells on paths that fail at RVT or LVT.


Verification
============

The reference model comes first and the self-checking top-level testbench is written
from this specification apart from the RTL. It compares every result bit-exactly with the
model in both rounding modes, both operand orders and both drain orders. Its runs are
``workload``, ``random``, ``first_update``, ``pacing``, ``pairing``, ``resets``,
``seed_resets``, ``ring``, ``short_k`` and ``normalize`` (accumulator magnitudes with every
leading base-4 digit at every processing element). Our own scripts add the scan shift simulation, a four-state Icarus
run in which no control output is unknown after reset, flat timing across the 16
instances with the per-instance slack of the operand and drain paths, and the floorplan
check (utilization, SLVT share, keep-outs, pin sides, macro orientation, chains, routing
layers).

The RTL is frozen at commit ``605299c``. The first full pass of both levels to GDS
(clock trees, routing and sign-off) called for no RTL change, only flow changes. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test, and
that reason is recorded in ``runs/``. Coverage of lines and branches runs in CI from the
freeze on. The sizes and the outline above are
measured on the frozen RTL and its layout; the first estimates that set the plan stand
beside them where they are kept. Two figures remain estimates: the SRAMs' timing, from a
typical-only view derated by 10%, and their power, 4 mW each beside the view's internal
power. The release run's record in ``runs/`` gives the figures of the released layout.
