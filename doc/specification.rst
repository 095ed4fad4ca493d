=======================
Segura-TQ specification
=======================

Overview
========

Segura-TQ is one lane of the AVS3 encoder's inter transform-split search. It
receives the residual of an inter coding unit of 16x16 or 32x32 samples, tries
three ways of transforming it, and returns the cheapest one with its levels
and its reconstruction. The lane is a hard macro for ASAP7 with a 1.0 GHz core
clock.

The encoder places eight copies of the one layout in a column beside the
mode-decision block. A 64-bit feed bus enters each copy at its north edge and
leaves at its south edge one register later, so the copies abut and pass the
bus down the column without any routing between them. Every beat carries a
3-bit tag, and a lane keeps only the units tagged with its own lane id. The
results leave on the east edge, above a notch in the outline that holds the
mode-decision block's prediction buffer for that lane. A 32-bit AHB-Lite
slave on the west edge gives the lane its configuration.

The lane returns a credit to the sender for each free half of its residual
buffer, so the sender never has more than two units outstanding per lane. The
bit-level formats of the feed bus, the result stream and the registers are
given in the Segura-TQ interface specification.

Function
========

Candidates
----------

For each unit of N x N samples (N = 16 or 32) the lane costs three
candidates, always in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - mode
     - candidate
     - blocks
   * - 0
     - whole
     - one N x N block, DCT-II both ways
   * - 1
     - quarter-height
     - four strips of N wide by N/4 high, strip s covering rows s*N/4 to
       s*N/4 + N/4 - 1
   * - 2
     - quarter-width
     - four strips of N/4 wide by N high, strip s covering columns s*N/4 to
       s*N/4 + N/4 - 1

Strips and their kernels
------------------------

A block W wide and H high is transformed with a horizontal kernel Kh of size
W and a vertical kernel Kv of size H. Along a strip the kernel is DST-VII.
Across the split it depends on the strip's position: DCT-VIII for strips 0
and 1 (the top or left half) and DST-VII for strips 2 and 3.

.. list-table::
   :header-rows: 1

   * - candidate
     - strip
     - Kh
     - Kv
   * - whole
     - (one block)
     - DCT-II(N)
     - DCT-II(N)
   * - quarter-height
     - 0, 1
     - DST-VII(N)
     - DCT-VIII(N/4)
   * - quarter-height
     - 2, 3
     - DST-VII(N)
     - DST-VII(N/4)
   * - quarter-width
     - 0, 1
     - DCT-VIII(N/4)
     - DST-VII(N)
   * - quarter-width
     - 2, 3
     - DST-VII(N/4)
     - DST-VII(N)

The engines therefore need DCT-II of 16 and 32, DST-VII of 4, 8, 16 and 32,
and DCT-VIII of 4 and 8.

Order of processing
-------------------

Every candidate goes through the same chain: forward transform, quantization,
dequantization, inverse transform, then rate and distortion. The forward
engine works on candidate c while the inverse engine works on candidate c-1.
The inverse engine starts a candidate only when the forward pass of that
candidate is complete, so the two engines overlap across candidates but never
inside one.

The strips of a split are reconstructed in order, strip 0 first, because the
rate of strip s includes a coded-flag cost that depends on whether strip s-1
had any nonzero level. The cost unit then keeps only the previous strip's
flag, and the rate of a candidate is complete when its last strip has passed.

After candidate 2 the best candidate is final and its mode, cost, levels and
reconstruction are sent on the result stream. Results leave in the order in
which the units arrived.

Arithmetic
==========

The reference model defines every bit below, and the RTL matches it exactly.
We write ``rs(v, s) = (v + 2^(s-1)) >> s`` for rounding with an arithmetic
shift and ``clip16(v)`` for clipping to -32768..32767. Every sum is exact and
fits in 32 signed bits. The bit depth B is 10.

Sources
-------

The transform construction, the transform shifts and the quantization scale
table come from AVS3 (IEEE 1857.10), clauses on transform and scaling. The
typed-in scale table and the shifts were taken from the source of a public
reference encoder and have not been checked against the standard's own text.
The following are this design's own choices: the dequantizer table, the dead
zone offset, the rate tables, the escape rule and the coded-flag cost.

Kernels
-------

Every kernel is an N x N matrix of signed 8-bit integers ``C[k][n]``, with k
the frequency and n the sample index::

  C[k][n] = round(32 * sqrt(N) * B[k][n])      (halves away from zero)

  DCT-II    B[k][n] = sqrt(2/N) * a(k) * cos(pi*(2n+1)*k / (2N))
            a(0) = 1/sqrt(2), a(k) = 1 for k > 0
  DST-VII   B[k][n] = sqrt(4/(2N+1)) * sin(pi*(2k+1)*(n+1) / (2N+1))
  DCT-VIII  B[k][n] = sqrt(4/(2N+1)) * cos(pi*(2k+1)*(2n+1) / (4N+2))

For example DCT-II(4) has the rows 32 32 32 32 and 42 17 -17 -42, and
DST-VII(4) starts with 15 27 37 42. The odd factor of the DST-VII sits on the
frequency index, as in the standard, so the lowest basis function rises from
the block edge that borders the prediction. The reference model checks this
orientation against the textbook 4-point table at gain 128 (29 55 74 84).

The largest entry of any kernel is 45, so every entry fits in 8 bits. At this
scale DCT-II(16) equals the even rows of DCT-II(32) restricted to n < 16,
which lets one table serve both.

Forward transform
-----------------

Rows first, then columns::

  T[y][k] = clip16(rs(sum_n Kh[k][n] * x[y][n], log2(W)))
  X[m][k] = clip16(rs(sum_y Kv[m][y] * T[y][k], log2(H) + 5))

These are the standard's forward shifts log2(W) + B - 10 and log2(H) + 5 at
B = 10. The residual x is 11-bit two's complement.

Quantizer
---------

The quantizer is a dead-zone quantizer. With ``L = (log2(W) + log2(H)) / 2``
(5 for 32x32, 4 for 16x16, 32x8 and 8x32, 3 for 16x4 and 4x16)::

  qshift = 19 - L
  add    = quant_offset << (qshift - 9)
  level  = sign(X) * min(32767, (|X| * QSCALE[qp] + add) >> qshift)

``quant_offset`` is a 9-bit register in units of 1/512 of a step. Its default
of 85 rounds a coefficient up only from about 0.83 of a step, so the zero bin
is wider than the others. Because the forward gain is 32/2^L, the step on the
residual scale is 2^14 / QSCALE[qp], about 2^(qp/8). Note that
``|X| * QSCALE[qp] < 2^30``. QP runs from 0 to 79 and the scale table is:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - QP
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 16302
     - 15024
     - 13777
     - 12634
     - 11626
     - 10624
     - 9742
     - 8958
   * - 8
     - 8192
     - 7512
     - 6889
     - 6305
     - 5793
     - 5303
     - 4878
     - 4467
   * - 16
     - 4091
     - 3756
     - 3444
     - 3161
     - 2894
     - 2654
     - 2435
     - 2235
   * - 24
     - 2048
     - 1878
     - 1722
     - 1579
     - 1449
     - 1329
     - 1218
     - 1117
   * - 32
     - 1024
     - 939
     - 861
     - 790
     - 724
     - 664
     - 609
     - 558
   * - 40
     - 512
     - 470
     - 430
     - 395
     - 362
     - 332
     - 304
     - 279
   * - 48
     - 256
     - 235
     - 215
     - 197
     - 181
     - 166
     - 152
     - 140
   * - 56
     - 128
     - 116
     - 108
     - 99
     - 91
     - 83
     - 76
     - 69
   * - 64
     - 64
     - 59
     - 54
     - 49
     - 45
     - 41
     - 38
     - 35
   * - 72
     - 32
     - 30
     - 27
     - 25
     - 23
     - 21
     - 19
     - 18

Dequantizer
-----------

::

  DQ[8]  = 32768 35734 38968 42495 46341 50535 55109 60097   (round(32768 * 2^(i/8)))
  dshift = 10 + L - (qp >> 3)
  coef   = clip16(rs(level * DQ[qp & 7], dshift))

dshift is at least 4 for every QP and L used here. The product needs 34
signed bits in the model, although it stays below 2^31 in practice. The
table and shift make quantization followed by dequantization a gain of one
on the residual scale.

As an example, take a 16x16 unit at QP 32 with the default offset. Then
L = 4, qshift = 15 and add = 5,440. A coefficient X = 100 gives
level = (102,400 + 5,440) >> 15 = 3, and dequantization with dshift = 10
gives coef = rs(98,304, 10) = 96.

Inverse transform
-----------------

Columns first, then rows::

  U[y][k] = clip16(rs(sum_m Kv[m][y] * coef[m][k], 5))
  r[y][n] = clip16(rs(sum_k Kh[k][n] * U[y][k], 10))

These are the standard's inverse shifts 5 and 20 - B at B = 10.

Rate
----

Rate is estimated from tables. For a level l with ``a = |l|``::

  rate(l) = RT[min(a, 15)] + (a >= 16 ? ESC * bitlen(a - 15) : 0)

bitlen(v) is the position of the highest set bit plus one (bitlen(1) = 1,
bitlen(5) = 3). A level of 20 with the default tables costs 20 + 16 * 3 = 68.

Each block (the whole block or one strip) has a coded flag cf, which is 1 if
any of its levels is nonzero. Its rate is ``CF[prev][cf]`` plus the sum of
rate(l) over its levels, where prev is the coded flag of the previous strip
of the same candidate and is 0 for the whole block and for strip 0. The
candidate rate R is the sum over its blocks and fits in 24 unsigned bits.
RT, ESC and CF are 8-bit registers, copied per unit.

Distortion, cost and ties
-------------------------

::

  D = min(2^32 - 1, sum over the N*N samples of (r[y][x] - x[y][x])^2)
  J = min(2^32 - 1, D + ((lambda * R) >> 8))

The order of accumulation does not matter, since a saturating 32-bit adder
gives the same D. lambda is the unit's 16-bit unsigned Q8 value. For example
D = 1,000,000, lambda = 10.0 (2,560) and R = 3,000 give J = 1,030,000.

Candidates are compared in the order 0, 1, 2, and a later candidate replaces
the best only if its J is strictly smaller. Ties therefore go to the whole
block, then to quarter-height.

Micro-architecture
==================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - unit
     - module
     - function
   * - intake
     - ``segura_intake``
     - feedthrough register, tag match against the lane id, header decode,
       packing of two beats into one 128-bit residual word, residual buffer
       arbitration, credits, unit context per half
   * - transform core
     - ``segura_transform_core``, ``segura_kernel_rom``
     - shared by both engines: ``MACS_PER_ENGINE`` multiply-accumulators,
       reduction, kernel ROM, transpose pair, pass control
   * - forward engine
     - ``segura_forward_engine``
     - residual reader and row buffer in front of a transform core with
       transpose pair F
   * - quantizer
     - ``segura_quantizer``
     - two quantizer lanes on the forward side, two dequantizer lanes on the
       inverse side
   * - inverse engine
     - ``segura_inverse_engine``
     - a transform core on the dequantized levels, with transpose pair I
   * - level and reconstruction buffers
     - ``segura_buffers``
     - three level SRAMs and two reconstruction SRAMs with their ports
   * - cost unit
     - ``segura_cost``
     - rate, coded-flag chain, SSE, J and the best-candidate choice
   * - result
     - ``segura_result``
     - streams the best levels and reconstruction
   * - sequencer
     - ``segura_sequencer``
     - candidate and strip schedule, buffer roles, freeing of halves
   * - registers
     - ``segura_ahb_bridge``, ``segura_registers``
     - AHB-Lite slave in the fabric domain, handshake, register file in the
       core domain
   * - wrappers
     - ``segura_sram_256x128``, ``segura_sram_256x64``,
       ``segura_regfile_128x64``, ``segura_clock_gate``, ``segura_sync``,
       ``segura_reset_sync``
     - each macro, clock gate and synchronizer cell sits behind one of these

Data flow
---------

The intake registers every feed beat and passes it south. Beats for this lane
are decoded, and pairs of data beats are written as 128-bit words into the
free half of the residual buffer. The forward engine reads the unit's rows
from there, and its output coefficients go through the quantizer into a level
buffer. The dequantizer reads that buffer column by column and feeds the
inverse engine. At the same time it passes the raw levels to the cost unit for
the rate. The inverse engine's reconstructed samples go to the cost unit,
which reads the residual again for the SSE and writes the samples into a
reconstruction buffer. When the unit's last candidate is decided, the result
unit reads the best level and reconstruction buffers onto the result stream.

Transform engines
-----------------

Both engines share one core, ``segura_transform_core``, which computes a 2-D
transform as two passes of direct matrix products. A pass with an n-point
kernel costs n multiplies per output, with no butterflies, so all eight
kernels run on the same hardware.

The M multiply-accumulators (M = ``MACS_PER_ENGINE``, 8 planned, 4 or 16
allowed) are arranged as four input samples by M/4 outputs. Each cycle the
engine takes one 64-bit word, four adjacent samples of the line, and adds
each sample times its coefficient into its own accumulator. After the n/4
words of a line, the four partial sums of each output are added in a
pipelined reduction outside the accumulator loop, then rounded, shifted and
clipped to 16 bits. The loop itself is only a 32-bit add with clear, and the
product is registered before it, which lets the loop close at 1.0 GHz. The
pipeline is: kernel ROM output register, product register, accumulator,
reduction stages, round-shift-clip register. Stalls from downstream are
absorbed by a small output FIFO, and a new output group is started only when
the FIFO has room, so no ready signal reaches deep into the datapath.

A pass-1 line of n samples takes n^2/M cycles and lines follow back to back.
In the forward engine a row buffer, double-buffered, holds the current line
while the next one is fetched from the residual buffer. The line is read once
and reused for all of its outputs. The kernel ROM holds DCT-II(32), DST-VII
of 4, 8, 16 and 32, and DCT-VIII of 4 and 8, 2,464 entries in all.

Pass 1 writes its outputs into the engine's transpose pair, two
``fakeregfile_128x64`` macros. Output j of line i goes to regfile j mod 2,
word (j/2)*8 + i/4, lane i mod 4, using the write mask. The two outputs of
each group land in different regfiles, so both are written in the same cycle.
Pass 2 reads line j as words (j/2)*8 to (j/2)*8 + p1_lines/4 - 1 of regfile
j mod 2, four values a cycle.

Pass control holds pass 2's first read until the last pass-1 write has left
the write pipeline. On a 4-point first pass (forward 4x16, inverse 16x4) the
last write otherwise arrives about two cycles after pass 2 would read it, and
the hold costs about six cycles. The engine carries an assertion that no
pass-2 read address has a write pending.

In the forward engine pass 1 runs along rows with Kh and pass 2 along columns
with Kv, and its outputs leave by column (all m of column k). In the inverse
engine pass 1 runs along columns with Kv and pass 2 along rows with Kh, and
its outputs leave by row.

Quantizer lanes
---------------

Two quantizer lanes take the forward engine's coefficient pairs, quantize
them with the unit's QP, offset and L, and pack two pairs into one 64-bit
level word for the level buffer. Two dequantizer lanes read level words
column by column, dequantize two levels a cycle, and feed 64-bit words to the
inverse engine. Two lanes match the fastest pass-2 output rate at M = 8 (two
values a cycle on a 4-point pass). The 256x64 macros have no write mask, so
every writer assembles four values before a write.

Cost unit
---------

The cost unit sums the rate from the raw levels that the dequantizer passes
on during the inverse pass, and keeps the coded flag of the previous strip.
It computes the SSE from the inverse engine's output against the residual,
which it reads through its own port of the residual buffer, and writes the
samples into the candidate's reconstruction buffer. Rate and distortion of a
candidate therefore finish together, and one accumulator of each serves. At
the end of a candidate the unit forms J, compares it with the best, and tells
the sequencer whether the candidate replaced it.

Result unit
-----------

On a request from the sequencer the result unit copies the unit id, mode,
size, J and the two buffer indices into its own registers. It then streams
the header, the levels and the reconstruction. Level words are stored by
column, so each raster beat of four levels needs four level words. With
``result_ready`` held high, a 32x32 packet takes 1,348 cycles and a 16x16
packet 340, from the header beat's transfer to the last beat's, both
included, at 4, 8 and 16 multiply-accumulators (run packet-1).

From release 1.1 the header also carries the lane id in bits [21:19]. The
result unit takes it straight from CONFIG.lane_id in the cycle that it pushes
the header beat into its output queue, not from the unit's context. That was
the smallest change to make on the routed macro: three gates that already
form the queue's input for those bits take one more term each. The outcome of
a lane id write while packets are in flight is given in the interface
specification.

Sequencer and unit context
--------------------------

Two units are in flight at once, the one finishing its last inverse passes
and the next one starting its forward passes. Each residual half therefore
carries its own unit context: the header fields (unit id, lambda, QP, size)
and a copy of the configuration registers (quantizer offset, ESC, CF and
RT) taken when the header is accepted. The intake also holds the lane id that
the unit in progress was matched with. Every candidate is tagged with its
half, and the quantizer, dequantizer and cost unit take their parameters from
that half's context.

The sequencer starts forward jobs in order (units by arrival, candidates 0,
1, 2, strips in order), each when the forward engine is idle, the unit's half
holds a complete unit, and a level buffer is free. It starts the inverse job
for candidate c once the forward pass of c is complete and a reconstruction
buffer is free. Buffer roles (forward-writing, inverse-reading, best, current)
are pointers and buffers are never copied. A buffer returns to the pool when
neither the inverse path nor the result stream needs it.

After candidate 2 the sequencer hands the result to the result unit and
waits until it has been accepted. Only then is the residual half freed. The
result unit has its own copy of the values it sends by then, so a new header
can take the half while the previous packet still streams.

Schedule and throughput
-----------------------

With 8 multiply-accumulators, a 32x32 whole block takes 8,192 cycles per
direction and a split 5,120. The timeline of one 32x32 unit, before pipeline
fill, is:

.. list-table::
   :header-rows: 1

   * - cycles
     - forward engine
     - inverse engine
   * - 0 to 8,192
     - candidate 0
     -
   * - 8,192 to 13,312
     - candidate 1
     - candidate 0 (to 16,384)
   * - 13,312 to 18,432
     - candidate 2
     -
   * - 16,384 to 21,504
     -
     - candidate 1
   * - 21,504 to 26,624
     - next unit, candidate 0 (to 29,696)
     - candidate 2

Candidate 2 is costed at 26,624, and the result packet then streams until
about 27,914. Once candidate 1 has been costed, one of the first two level
buffers is free and the next unit's whole-block forward pass starts, overlapping this unit's
last inverse pass. The steady interval between units is then two whole-block
passes and one split. The derivations below give the figures.

Memories
========

There are ten SRAM macros from the kit. Each input comes from a register and
each output goes into a register, with at most a mux in front. The macros'
Liberty models are typical only, so paths through them carry a 10% derate and
every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - role
     - macro
     - count
     - word layout
   * - residual, two halves of one unit each
     - ``fakeram_256x128`` (1RW)
     - 1
     - sample (y, x) of half h in word h*128 + (y*N + x)/8, in the 64-bit
       half ((y*N + x)/4) mod 2 (low half is the earlier beat), 16-bit lane
       per sample as received, bits [10:0] used
   * - transpose pair F (forward)
     - ``fakeregfile_128x64`` (1R1W, write mask)
     - 2
     - pass-1 output j of line i in regfile j mod 2, word (j/2)*8 + i/4,
       lane i mod 4
   * - transpose pair I (inverse)
     - ``fakeregfile_128x64``
     - 2
     - as pair F
   * - levels (forward-writing, inverse-reading, best)
     - ``fakeram_256x64`` (1RW)
     - 3
     - strip s starts at word s*(W*H/4), level (m, k) in word
       base + k*(H/4) + m/4, lane m mod 4
   * - reconstruction (current, best)
     - ``fakeram_256x64``
     - 2
     - sample (y, x) in word (y*N + x)/4, lane x mod 4

The residual buffer has one port for three users. The intake writes and has
priority, and the forward engine and the cost unit share the remaining cycles
round robin, each behind a short prefetch buffer. Read data returns a fixed
number of cycles after the grant, in order per port.

Clocks, resets and test
=======================

Clocks
------

``core_clk`` (1.0 GHz) enters at the middle of the west edge and clocks every
flop and macro except the fabric side of the AHB bridge. It is built as one
tree, with the SRAM clock pins hung on the same tree as the registers.
Insertion delay must be at most 350 ps and skew at most 80 ps to every sink
at SS and FF. Clock buffers and ICGs are LVT, with SLVT where the 350 ps
needs it, and the clock routes on M5 and M6 at double width and spacing.

``fabric_clk`` (400 MHz) is asynchronous to ``core_clk`` and clocks only the
AHB slave and its side of the handshake.

Handshake
---------

The bridge passes each access to the core with a four-phase request and
acknowledge, each level through a two-flop ``segura_sync``. Address, write
flag, size and write data (from the fabric side) and read data (from the
core side) are held stable while the request is up, and these held fields
have no reset. A reset of either side can then never change them under an
access that the other side is still acting on. Paths between the domains and
from the reset pin carry a 1.0 ns maximum delay, well inside the two
synchronizer cycles that the request or acknowledge takes, so held data is
always settled when it is sampled.

Resets
------

Every flop resets synchronously, because ASAP7 has no scan flop with an
asynchronous reset, and the clock must run during reset. Each clock gate
opens while its domain's reset is asserted (enable OR reset), so gated
registers see the reset too.

``core_rst_n`` is asynchronous at the pin and passes through
``segura_reset_sync``, which asserts the internal reset within three cycles
and holds it for 16 core cycles after the synchronized release. A
core reset alone drops every unit in flight, clears the feedthrough register
and the result stream, and returns the registers to their reset values. The
internal reset also crosses to the bridge, which then answers every access
with ERROR and drops its request. The 16-cycle stretch lets a dropped request
reach the core while it is still in reset, so a write answered with ERROR is
never performed later. The array resets its core domain as a whole together
with the sender.

``ahb_hresetn`` is the AHB-Lite reset, released synchronously to
``fabric_clk`` by the system, and it is the fabric side's synchronous reset
without a further synchronizer. The bridge then leaves reset on the same edge
as the master, and an access in the first cycle after the reset is served. A
fabric reset alone leaves the core running. After it, the bridge inserts wait
states until it has seen the acknowledge low for three cycles, so an
acknowledge left over from before the reset cannot complete a new access.

The exact behaviour at the ports for each reset is given in the Segura-TQ
interface specification, section Reset.

Test
----

Every flop is a scan flop, in eight chains balanced by flop count and
stitched by location after the first global placement. The fabric-domain
flops sit at the head of chain 7, followed by a lockup latch (DLLx1) before
the first core flop. In the ``shift`` mode both clocks run at 100 MHz from one
tester clock and are timed together. Clock gates are ICG cells behind
``segura_clock_gate``, one each for the forward engine, the inverse engine,
the quantizer, the cost unit, the result unit and the register file, with
their test enable tied to ``scan_en``. ``scan_en`` has its own buffer tree.
With ``test_mode`` high the internal core reset skips the 16-cycle release
stretch, so test patterns leave reset three cycles after the pin rises. The
raw pin reaches only the synchronizer in either case.

Floorplan
=========

Outline
-------

The outline is an L, wider than tall, with a notch at the south-east corner
about a quarter of the width and a third of the height. The first estimate is
206 x 120 um with a 52 x 40 um notch. The outline is set again from the first
synthesis so that cells and macros fill 54% of the L's area. The notch holds
no cell, wire or supply shape of ours, because the mode-decision block's
prediction buffer is placed there at every array site.

Regions
-------

Data flows west to east along the long arm, the full-width band at the
north. From the west edge the regions are:

#. the AHB bridge, register file and sequencer, beside the clock and reset
   pins;
#. the feed column, with the north and south feed pins at the same x
   offsets, the feedthrough register at mid-height and the intake beside it;
#. the residual buffer;
#. the forward engine with transpose pair F;
#. the three level buffers;
#. the inverse engine with transpose pair I;
#. the two reconstruction buffers;
#. the cost unit and the result unit, above the notch against the east pins.

The SRAMs line the north edge in that order. The 256x64 macros are stacked
two high (84 um), with the third level buffer on its own, and each regfile
pair is stacked (67.2 um). All pins of
these macros are on one long side, on M4, and each macro is mirrored so that
this side faces the unit that uses it. Each pin side gets a channel of at
least 8 um of standard-cell rows for pin access and hold buffers. The
multiply-accumulator arrays and the quantizer lanes fill the rows below the
SRAMs. The feed column stays over standard-cell rows from top to bottom, so
its repeaters have places and its wires stay out of the SRAM pin channels.

Note that a stack 84 um high does not fit in the 80 um of the long arm above
the notch, so the SRAM row must end west of the notch. The derivations below
check that it does.

The routed macro below shows each unit's cells in its own colour. The SRAMs
along the north edge take the colour of the unit that uses them. Only the
registers, clock gates and macros keep their unit's name after synthesis, so
each other cell takes the unit of most of its neighbours on short nets. Data
enters at the feed pins in the north-west, passes the intake and the residual
buffer into the forward engine in the south-west, goes through the quantizer
and the level buffers to the inverse engine in the east, and leaves from the
cost and result units through the east pins above the notch.

.. figure:: images/segura_tq_units.png
   :width: 100%

   Units of the routed macro, made by ``make pictures`` from the routed
   layout of the commit named in ``runs/README.rst`` for the release.

The clock tree below is drawn by branch. The ungated ``core_clk`` trunk runs
from the mid-west pin along the channels between the SRAM stacks, and each
unit's clock gate starts a branch of its own over that unit's cells.

.. figure:: images/segura_tq_clock_tree.png
   :width: 100%

   Clock nets of the routed macro by branch, made by ``make pictures``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 10 20

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``feed_in_data``, ``feed_in_valid``, ``feed_in_last``, ``feed_in_tag``
     - 69
     - M5
   * - south
     - ``feed_out_*``, same offsets and shapes as north
     - 69
     - M5
   * - east, above the notch
     - ``result_data``, ``result_valid``, ``result_last``, ``result_ready``,
       ``feed_credit``
     - 68
     - M4
   * - west
     - AHB-Lite (87), ``core_clk`` at mid-edge, ``fabric_clk``,
       ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 108
     - M4

Each south pin has exactly the x offset, layer and shape of its north twin,
so abutted copies connect without routing.

Routing and power
-----------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails, M5 and M6 straps over the core and over each SRAM (whose
supply pins are on M4), and M7, M8 and M9 straps. Over the SRAMs and
regfiles M7 gets narrow straps of its own every 2.16 um, tied down to M6 and
up to M8, because these macros draw far more current per area than the cells
(see IR drop below). M8 repeats every 5.4 um, as dense as the spacing of wide
metal allows. The block's supply pins are its M9 straps, at a pitch of
21.6 um that repeats from copy to copy, so the straps of the column line up.
Static IR drop is judged at the slow corner (0.63 V), where the targets are
stated.

After detailed routing, a repair stage extracts the routed wires, fixes hold
at both corners in both modes with a margin of 14 ps and routes again only
the nets it touched. The margin leaves at least 10 ps of hold at FF for the
level above, where flat timing of a block in its parent reads hold a few
picoseconds worse than the block alone.

Derivations
===========

Cycle counts
------------

A whole N x N block costs N multiplies per output, N^2 outputs per pass and
two passes, so a direction takes ``2 N^3 / M`` cycles. A split has four strips
of N x N/4. Each strip costs N/4 lines of N outputs at N multiplies along the
strip, and N lines of N/4 outputs at N/4 multiplies across it, so a
direction takes ``4 * N * (N/4) * (N + N/4) / M = 5 N^3 / (4 M)`` cycles.
Below, W is a whole-block pass and S a split, each in one direction.

.. list-table::
   :header-rows: 1

   * - unit, M = 8
     - whole, per direction
     - split, per direction
     - unit (2 whole + 2 split)
     - steady interval 2W + S
     - goal
   * - 32x32
     - 8,192
     - 5,120
     - 26,624
     - 21,504
     - 28,350
   * - 16x16
     - 1,024
     - 640
     - 3,328
     - 2,688
     - 3,570

The goals are the required 27,000 and 3,400 cycles plus 5%, and they are
measured as the interval between result headers over back-to-back units with
``result_ready`` high. A measured figure is multiplied by M/8 before it is
compared, so at M = 4 the lane may take twice as long. At M = 16 the 4-point
passes are bound by the two quantizer lanes and the single regfile write
port, so the lane falls short of proportional scaling there and the figures
must be measured.

The interval is set by the loop from one unit's whole-block forward pass to
the costing of its candidate 1, when the next unit can start. That loop
holds six transforms in series (F0, I0 and the four strips of I1). Against
the goal the interval leaves 6,846 cycles per 32x32 unit and 882 per 16x16
unit for pipeline fill, pass-2 holds and handoffs, about 1,141 and 147 cycles
per transform. The 16x16 figure is the one to watch.

The next unit's candidate 2 needs the level buffer that the previous result
packet holds, so the packet must finish within one whole-block pass of its
decision. That leaves 8,192 - 1,348 = 6,844 cycles for 32x32 and
1,024 - 340 = 684 cycles for 16x16 of tolerance to ``result_ready`` low
before throughput drops.

Each lane uses a share of the common feed bus of 65 beats per 2,688 cycles
(16x16) or 257 per 21,504 (32x32), so eight lanes load it to 19% and 10%. A
half is freed at the end of its unit, 26,624 cycles after the unit's start
at 32x32, and the unit after next starts two intervals after that start, at
43,008. The sender therefore has 2W cycles (16,384, or 2,048 at 16x16) to see
the credit and deliver the next 257 or 65 beats.

Buffer sizes
------------

.. list-table::
   :header-rows: 1

   * - buffer
     - size
     - holds
   * - residual
     - 256 x 128, two halves of 128 words, 8 samples a word
     - 1,024 samples per half, one 32x32 unit (a 16x16 unit uses 32 words)
   * - transpose pair
     - 2 x 128 words x 4 lanes
     - 1,024 intermediates, one 32x32 block
   * - each level buffer
     - 256 x 64, 4 lanes
     - 1,024 levels, the four strips of a candidate at N^2/16 words each
   * - each reconstruction buffer
     - 256 x 64, 4 lanes
     - 1,024 samples

Residual port load
------------------

The single port serves three users:

* the intake writes one 128-bit word per two data beats, so at most one
  write every two cycles, for 128 writes per 32x32 unit;
* the forward engine reads each row of a block once into its row buffer, one
  word per 8 samples, or per 4 samples on the 4-wide strips of a 16x16 unit,
  where a word holds one row of two strips;
* the cost unit reads one word per 8 reconstructed samples, or per 4 on the
  same strips.

Averaged over a unit this is 896 accesses per 21,504 cycles for 32x32 (4%)
and 288 per 2,688 for 16x16 (11%). The peak rates are on the 16x16
quarter-width candidate, where a 4-sample line lasts two cycles, and reach
one read every two cycles for the forward engine (its pass 1) and for the cost
unit (the inverse pass 2). These two never coincide, because a candidate's
inverse pass starts after its forward pass and the next unit's forward pass
starts with the whole block. Elsewhere neither user reads more than once in
eight cycles. The worst case is the forward peak during an intake burst, one
write and one read in every two cycles, with the cost unit adding about two
reads per 32 cycles. The forward engine then waits a few cycles per strip,
which the 882-cycle allowance absorbs.

Area
----

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1
     - 1,404.5
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 5
     - 3,511.2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,123.6
   * - total
     -
     - 10
     - 6,039.3

At 54% utilization over the L, counting cells and macros::

  A_L = (A_cells + 6,039) / 0.54

The first synthesis at 8 multiply-accumulators per engine gave 46,035
cells in 12,387 um2, of which the macros are 6,039 um2. After the scan swap
the standard cells take 7,101 um2, so A_L = (7,101 + 6,039) / 0.54 = 24,330
um2. The floorplan puts this on the site and row grid as a 219.888 x 124.200
um die with a 54.972 x 41.580 um notch (25.0% of the width, 33.5% of the
height), an L of 24,389 um2 inside the core margin, filled to 53.9%.

The multiply-accumulator count was set from the same synthesis. One forward
engine synthesizes to 9,943 cells at 4, 12,432 at 8 and 18,109 at 16, and the
inverse engine is within 5% of it. At 8 the lane has 46,035 cells after
synthesis and 51,526 after placement, clock tree and repair (taps and fill not
counted). At 4 it would place at about 46,000 and at 16 at about 64,000, so 8
is the value nearest the planned 50,000 placed cells, and it is the one built.

The first outline of 206 x 120 um less the 52 x 40 um notch is 22,640 um2.
At 54% it holds 12,226 um2, which leaves 6,187 um2 for standard cells. With
the notch at a quarter of the width and a third of the height, the L covers
11/12 of its bounding box, so the width for a given A_L at the same aspect is
``sqrt(A_L * 12/11 * 206/120)``. The height must stay above about 100 um,
because the SRAM stacks are 84 um high with a channel below.

The SRAM row west of the notch is 83.6 um of macros (residual 16.72, pair F
8.36, two columns of level buffers 33.44, pair I 8.36, the reconstruction
stack 16.72)
and six pin channels of 8 um, 131.6 um in all. In the first outline that
leaves 22 um of the 154 um west of the notch for the west region and the feed
column. That is about 2,700 um2 at full height, which should hold both, but
it is checked again once synthesis gives their areas.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Each port's
outside delay leaves the rest of the period inside the macro:

.. list-table::
   :header-rows: 1

   * - ports
     - period
     - outside
     - inside
     - outside driver or load
   * - ``feed_in_*``
     - 1.0 ns
     - 450 ps
     - 550 ps
     - BUFx4 (RVT)
   * - ``feed_out_*``
     - 1.0 ns
     - 550 ps
     - 450 ps
     - 3 fF
   * - ``result_*``, ``feed_credit``
     - 1.0 ns
     - 450 ps
     - 550 ps
     - BUFx4, 10 fF
   * - ``ahb_*``
     - 2.5 ns
     - 1.0 ns
     - 1.5 ns
     - BUFx4, 10 fF

In the array the feed path from one copy's feedthrough register to the next
copy's runs 450 ps inside the upper copy and 550 ps inside the lower one,
exactly one cycle. Both sides also lose the 30 ps setup uncertainty in their
own timing. The feedthrough register sits at mid-height, about 60 um from
either feed edge, so neither side needs more than a few repeaters. Port
minimum delays are 0 ps, and the two-instance abutment check confirms setup
and hold on the real pair at SS and FF. North-to-south latency is one cycle
against the limit of two, so a beat reaches the eighth copy seven cycles
after the first.

Clock insertion
---------------

The clock pin is at the middle of the west edge, 60 um from each west
corner. The farthest sinks are at the north-east corner, 206 + 60 = 266 um
away along the routing grid, since the notch removes the south-east corner.
The nearest sinks are a few micrometres from the pin and must be delayed to
match within 80 ps.

From the SS library at 20 ps input slew and an 11.5 fF load, a BUFx4 stage
takes about 55 ps in RVT, 43 ps in LVT and 36 ps in SLVT. The far path needs
about eight stages (an input buffer, the trunk repeaters across 266 um, the
ICG and the leaf buffers). That gives about 440 ps in RVT, over the 350 ps
limit, and about 347 ps in LVT, which leaves no room for wire delay.
Therefore the tree is LVT and its trunk stages move to SLVT as clock tree
synthesis shows the need. A handful of trunk buffers is far below the
specification's SLVT share of 35% of cells. The trunk runs on M5 and M6,
which cross over the SRAMs (their obstructions stop at M4), at double width
to halve the resistance and double spacing to cut coupling. Trunk repeaters
sit in the channels and the rows below the SRAMs, since none can be placed
over a macro.

IR drop
-------

2% of 0.63 V is 12.6 mV per rail. The SRAM powers given for IR are 4 mW per
256x64, 6 mW for the 256x128 and 3 mW per regfile, so::

  P_macros = 5 x 4 + 6 + 4 x 3 = 38 mW
  I_macros = 38 mW / 0.63 V = 60.3 mA    (54.3 mA at 0.70 V)

The macro powers are fixed, so at 0.63 V they draw 11% more current than at
the 0.70 V of TT, while 2% of the rail is 10% smaller. A grid that reads 1.7%
at TT would read about 2.1% at SS, which is why IR is judged at SS. The
standard-cell current comes from the workload run's activity.

In the array the drop inside the macro adds to the drop in the grid that
feeds its M9 pins. This design allocates 1% of the rail (6.3 mV) to the
macro's own grid, measured from its M9 pins, and leaves 1% to the level
above. The macro's sign-off check still applies the specification's 2%, and
the grid is sized for the 1% allocation.

The regfiles set the grid over the macros. Each draws about 7.5 mW (3 mW
given for IR and 4.5 mW of its Liberty power), or 12 mA a rail, in a column
8.4 um wide, about 35 times the current density of the cells. With the core
grid alone (M7 every 5.4 um, M8 every 10.8 um), one M7 strap a net carried a
whole regfile pair to M8, and the drop read 1.47% on VDD and 1.71% on VSS.
Most of it lay in M7 and M8 over the regfile pairs. The macros' own M7
straps every 2.16 um and M8 every 5.4 um shorten both runs, and the drop is
now 0.54% on VDD and 0.80% on VSS (run full-4 in the run records).

The 1.1 GHz grade
=================

Release 1.2 adds a second hardened grade of the lane, ``segura_tq_1100``,
for the encoder's faster product, which runs its column of lanes at 1.1 GHz.
It has the function of release 1.1 (the lane id in the header, ID
0x5E67_0002) and is implemented from synthesis for a core clock of 909 ps,
in the outline, pin shapes and pin order of release 1.0.1, so that the chip
can place either grade at the same array site. The RTL, the bench and its
cases are those of release 1.1; only the clock periods of the design
description differ. Every other target of this specification holds as
stated for the 1.0 GHz lane, with the SRAM powers scaled to 1.1 GHz for IR
(4.4 mW per 256x64, 6.6 mW for the 256x128 and 3.3 mW per regfile).

Budgets of the grade
--------------------

The port budgets stay in picoseconds as at 1.0 GHz, because the neighbours'
own paths do not shrink with the grade. Each port's outside delay then
leaves less of the 909 ps period inside the macro:

.. list-table::
   :header-rows: 1

   * - ports
     - period
     - outside
     - inside
   * - ``feed_in_*``
     - 909 ps
     - 450 ps
     - 459 ps
   * - ``feed_out_*``
     - 909 ps
     - 550 ps
     - 359 ps
   * - ``result_*``, ``feed_credit``
     - 909 ps
     - 450 ps
     - 459 ps each way
   * - ``ahb_*``
     - 2.5 ns
     - 1.0 ns
     - 1.5 ns

A budget given as a share of the period (45% for the east ports) would give
the east neighbour 409 ps where this specification promises 450, so the
shares are not used. Between two abutted copies of the grade the feed bus
runs 359 ps inside the upper copy and 459 ps inside the lower one, 818 ps,
within the 879 ps that the period leaves after the 30 ps setup uncertainty.
Crossings between the clocks and the core reset pin are bounded by one
period of the faster core clock, 909 ps.

The worst path of release 1.0.1 runs from an operand or coefficient register
to a product register of the forward engine. At SS it has 868 ps of data
path from the launching flop's clock pin, 140 ps of it that scan flop's
clock-to-QN, with the launch clock at 260 ps and the capture clock at 212
ps. Only about 24 ps of that 48 ps difference is the tree; the rest is the
5% derate, late on the launch side and early on the capture side, on about
235 ps of latency, which no balancing removes. At 909 ps the same path would
miss by about 49 ps at sign-off, and even with equal arrivals 868 ps plus
the uncertainty and the setup time exceed the period. The derate alone
costs about 23.5 ps, so the data path must come down to about 843 ps: at
least 25 ps must come out of the data path itself, from the cell mix,
sizing and placement, and the rest from the tree or deliberate skew. The
RTL is locked, so the grade gets no pipeline change.

Implementation of the grade
---------------------------

The grade runs the flow of release 1.0.1 from synthesis to GDS into its own
build folder. The floorplan, notch, macro placement, pin placement and
supply grid come from the same scripts, so its LEF abstract is the same
file as that of release 1.0.1. What differs is decided from the paths of
placed and routed runs, listed in the run records:

* Synthesis maps for the 909 ps period. It takes LVT where the paths need
  it and RVT elsewhere; SLVT was tried and not needed.
* Registers keep the names that the sign-off command's RTL reader gives the
  bits of unpacked arrays (by first index and bit), so that its rtl check
  pairs every register of the engines' multiply-accumulate arrays by name.
* The routed hold repair is followed by a repair of slew, capacitance and
  fanout on the routed parasitics, because one hold buffer in front of
  eleven regfile mask pins missed the slew limit without it.
* The clock tree, its LVT buffers, the other repair settings and the
  placement density are those of release 1.0.1.

With these the grade closes at 909 ps: setup +28.0 ps at SS and hold
+15.6 ps at FF at sign-off, no SLVT cell, and 94.9 mW in the workload run at
1.1 GHz against 86.3 mW for release 1.0.1 at 1.0 GHz (runs grade-full-3 and
full-4). The worst path is now in the quantizer's product, with 795 ps of
data path; the forward engine's product path, the worst of release 1.0.1, is
no longer among the worst, so the 25 ps came out of the data paths as
planned and the tree was left as it is.

The low-power base
==================

Release 1.3 adds a new base layout of the release 1.1 lane at 1.0 GHz,
``segura_tq_lp``, for the encoder's next tape-out. Its function is release
1.1's exactly (the lane id in the header, ID 0x5E67_0002, the same results
cycle for cycle), and it is built in the outline, pin shapes, pin order,
floorplan, macro placement and supply grid of release 1.0.1, so its LEF
abstract is the same file and the chip places it at the same array site. It
cuts the lane's power with clock gates on the macro clock pins and on the
register banks that seldom load, and carries islands of spare cells for
later metal-only changes. Every target of this specification holds as stated
for the 1.0 GHz lane, with hold at FF of at least +10 ps. The workload's
power at SS must be at most 72 mW, an idle lane with its clocks running at
most 5 mW, and scan shift at most 10.0 mW.

Where the power goes
--------------------

In release 1.1's workload run (86.3 mW at SS) 38.0 mW are the specified
macro powers that the sign-off power check adds and 35.0 mW the macros' own
Liberty power. Nearly all of the latter is on their 14 clock pins (six SRAMs,
and a write and a read clock on each of the four regfiles): each pin is
charged 1.345 pJ on every rising edge whether or not the macro is accessed,
2.69 mW a pin at 1 GHz. The six SRAMs run on the free-running ``core_clk``,
so they draw 16.1 mW even in an idle lane. A 32x32 unit of 21,735 cycles
makes about 1,000 to 2,000 accesses to each level, reconstruction and
residual buffer, so those clocks are idle over 90% of the time. The other
13.3 mW are the logic: 3.4 mW in the clock tree, 7.3 mW in the flops (mostly
their clock pins) and 2.7 mW in combinational cells. A flop costs 0.7 to
0.9 uW at its clock pin whether or not it loads, so an enable on its data
input saves almost nothing; only a clock gate does.

Macro clock gates
-----------------

Every macro clock pin has its own clock gate inside its wrapper
(``segura_sram_256x64``, ``segura_sram_256x128``,
``segura_regfile_128x64``), enabled by that port's access: ``ce`` for an
SRAM, ``we`` for a regfile's write clock and ``re`` for its read clock. This
changes no result, because the macros change neither contents nor read data
on an edge without an access. Every SRAM input comes from a register, so each
gate's enable comes from a flop or a decode of flops and has nearly the whole
cycle.

The gate is an ICGx4 LVT cell behind ``segura_macro_clock_gate``. An ICGx1
would take about 144 ps with 291 ps of slew into a 25 fF macro clock pin at
SS, which would put the macro pins past the skew limit and past the macros'
227 ps input slew. The clock-tree stage takes each macro gate off its clock
before the tree is built and hangs its clock input where release 1.0.1 hangs
the macro's BUFx8, two levels above the nearest leaf, one gate for each
regfile port. The gate then takes the buffer's place, and the macro pins keep
their early arrival for the macros' 50 ps input hold.

The gate's test enable is tied low and ``scan_en`` does not reach it. In
scan shift the gates follow the shifted ``ce``, ``we`` and ``re``, so every
macro stays clocked and timed in both modes. The random accesses that result
are harmless, because the macros are outside the chains.

Register bank gates
-------------------

Sixteen more ``segura_clock_gate`` cells clock register banks that load
seldom, each enabled by the bank's own load condition, with the data enable
kept behind it:

.. list-table::
   :header-rows: 1

   * - bank
     - gates
     - enable
   * - row buffer of each transform engine, one gate per slot
     - 4
     - the loader's ready for that slot
   * - output FIFO of each transform engine
     - 2
     - push
   * - forward engine's sample buffer
     - 1
     - residual read data returning
   * - quantizer output queue, cost unit's residual queue
     - 2
     - push, residual word arriving
   * - configuration copy of each residual half
     - 2
     - the half's header load
   * - residual write and read data registers
     - 2
     - a beat written, a read returning
   * - level and reconstruction read data registers
     - 3
     - a read returning

None of these registers has a reset, so the gates need no reset term. Their
test enable is ``scan_en``, as for the unit gates, so in shift every register
gate is open and the chains shift through the banks. The gates were chosen
from the per-instance power of the workload run, grouped by kind and unit
with ``scripts/power_groups.py``, and each was kept only for a measured gain
(``runs/low_power.rst``). Holding the operands of idle multipliers was not
done: the engines issue in about 79% of the cycles, so it would save well
under 1% of the multipliers' switching.

Power budget
------------

The workload run at SS, grouped by ``scripts/power_groups.py`` from the
sign-off power checks of release 1.1 (eco-power) and release 1.3
(lp-full-2):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 1.3 (mW)
   * - specified macro powers, added by the check
     - 38.00
     - 38.00
   * - macros' own views (clock pins)
     - 35.03
     - 7.12
   * - clock tree buffers and gates
     - 3.37
     - 2.08
   * - flops
     - 7.25
     - 4.18
   * - combinational cells
     - 2.70
     - 2.64
   * - total (goal at most 72)
     - 86.35
     - 54.01

Of the 32.3 mW saved, 27.9 mW are the macros' clock pins and 4.4 mW the
logic. The 41 spare flops add 0.04 mW. An idle lane with its clocks running
takes 2.4 mW (limit 5 mW) and scan shift 7.8 mW (limit 10.0 mW), by the
power-mode script on the routed layout (lp-own-2). All of these are
estimates, because the macro views are typical only and charge every clock
edge, while a real memory's deselected clock power is lower. The macro part
of the saving is therefore an upper bound, and the logic part stands as it
is.

Spare cells
-----------

About 1% of the placed cells are spares for metal-only changes: 41 islands
of 13 cells each, 533 cells in all. Every island holds one scan flop
(SDFHx1), two inverters, two buffers, two NAND2, two NOR2, an AOI22, an
OAI22 and two tie-low cells, all RVT, in two rows about 2.5 um wide. The
flow's spares stage adds them after the first global placement. It puts 29
islands on an 18.9 um grid over the standard-cell rows, clear of the macros,
the 8 um pin channel beside each macro's pin edge, the feed column and the
notch, and three more beside each of the sequencer, the register file, the
cost unit and the result stream, where late changes are most likely. Every
logic input is tied low through the island's tie cell, the outputs are open,
and the logic cells and tie nets are ``dont_touch``. The spare flop has its D
tied low and its clock on ``core_clk``, so the tree builder hangs it on a
leaf beside its island, and it is stitched into the scan chains, which stay
balanced (1,125 to 1,126 flops). The views include the list of spare cells
with their places.

.. figure:: images/segura_tq_lp_spares.png

   The spare islands of release 1.3 (green, numbered) over its placed units,
   made by ``make lp-pictures`` on the layout of lp-3. The extra islands
   stand beside the sequencer and register file (magenta), the cost unit
   (yellow) and the result stream (red).

Counters that a write clears
============================

Release 1.4 is release 1.3 with one change of function. A write of any value
to MALFORMED or DROPPED clears that counter, a clear on the same core edge as
an event wins, and ID reads 0x5E67_0003 (see the interface description).
Every other register, result and cycle count is release 1.3's. In the RTL
each counter's synchronous reset term becomes ``rst || clear``, where
``clear`` is the write strobe with ``reg_addr`` at the counter's word
address (0x012 or 0x013), and ID bit 0 is set at address 0. Every target of
this specification holds as for release 1.3.

How it is made
--------------

The change is made on release 1.3's routed database with its spare cells
and metal only: no cell is added, removed, moved or resized, so the base
layers and every placed instance stay as they are. Every wire, via and
shape on V4 and above (M5 to M7 and the supply layers M8 and M9) is release
1.3's, so only the masks M1 to M4 and V1 to V3 change.

The counters reset synchronously, so ``rst`` enters each counter's
next-state logic through gates, 15 of them for MALFORMED and 18 for DROPPED
(including two gate inputs that take ``rst`` itself). For each counter a
spare OAI22 forms ``reset = rst OR clear`` from three nets that the read
multiplexer and the reset tree already hold, NOT write strobe, address not
the counter's and ``rst_n``, and a spare inverter forms ``reset_n``. Each of
the counter's reset inputs moves to the new net of its polarity. ID bit 0 is
the read term ANDed with address not 0, made by a spare inverter on the term
and a spare NOR2 with the address-0 decode. The register bank's clock gate
opens on every register access (``reg_valid`` is one of its events), so a
write that clears a counter always gets its clock edge. The clear path runs
from the ``reg_valid``, ``reg_write`` and ``reg_addr`` flops to the counter
flops in one core cycle.

Six spares are used, all in the two islands beside the register file (23
and 30): two OAI22, three inverters and a NOR2. The spare list in the views
marks them as used and the other 445 as free (the 82 tie cells aside).

.. figure:: images/segura_tq_lp_eco_change.png

   The change over release 1.3's layout: the six used spares (red), the new
   and tapped nets (cyan) and the nets that gave up counter inputs
   (yellow), on M1 to M4, made by ``make lp-eco-picture``.

The compact derivative
======================

Release 1.5, ``segura_tq_compact``, is the lane for a second encoder, which
gives each of its eight lanes less room beside its mode-decision block. Its
function is release 1.4's exactly (ID 0x5E67_0003, the same results cycle for
cycle), built from release 1.4's patched sources and bench, and implemented
from synthesis at 1.0 GHz with release 1.3's macro clock gates, register bank
gates and spare islands. Every target of this specification holds as for
release 1.3, with two exceptions that the site sets and that are explained
below: the outline and the starting utilization.

The site
--------

The second encoder's lane site is an L whose bounding box is at most
23,200 um2, 85% of the first site's 27,311 um2, wider than tall. Its notch
at the south-east corner is exactly 54.972 x 41.580 um, the first site's,
because the prediction buffer placed there is the same block.

The site sets the outline, so two figures of the first site no longer hold.
The starting utilization follows from the site and is reported, not
targeted: the floorplan check reads 65.1% of the L after the scan swap,
against 54% at the first site. A 54% start would need about 27,600 um2 of
box, which the site cannot give. The notch keeps its size, so it is a larger
share of the smaller outline. At 199.962 x 115.830 um it takes 27.5% of the
width and 35.9% of the height, against 25.0% and 33.5% at the first site
(9.9% of the box against 8.3% for a quarter by a third).

Outline
-------

We derived the outline from the first synthesis of the patched sources
(46,517 cells, 6,488 um2 of cells beside 6,039 um2 of macros), region by
region. Each unit's cell area, counted by ``scripts/unit_areas.py``, was
grown by 18% for the scan swap, the tree, the repairs and the spares (release
1.3 grew from 6,505 um2 at synthesis, counted the same way, to 7,679 um2
routed) and given rows at a local density of about 70%.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 14 16

   * - region
     - units
     - cells at synthesis (um2)
     - rows needed at 70% (um2)
     - rows given (um2)
   * - west region and feed column, 20 um wide beside the residual buffer
     - sequencer, registers, bridge, intake
     - 720
     - 1,214
     - 1,712
   * - rows below the SRAM row, 28 um high, and the forward channel
     - forward engine
     - 1,871
     - 3,153
     - 4,798
   * - quantizer channel between the level buffers
     - quantizer
     - 964
     - 1,625
     - 736
   * - rows under level 2 and the regfile pairs
     - cost unit
     - 834
     - 1,406
     - 1,019
   * - inverse region, 29 um wide between pair I and the notch
     - inverse engine
     - 1,697
     - 2,861
     - 2,481
   * - long arm above the notch, beside the reconstruction pair
     - result unit, buffer control
     - 394
     - 664
     - 2,289
   * - all, with 9 um2 of gates of no unit
     -
     - 6,488
     - 10,937
     - 13,043

The regions share their edges. The rows below the SRAM row have 1,645 um2
more than the forward engine needs, which take the quantizer's 889 um2 and
the cost unit's 387 um2 beyond their own regions, and the arm has room for
the inverse engine's 380 um2 beyond its region. The rows total 13,043 um2
against 10,937 um2 needed.

Release 1.3's arrangement does not fit the site. Its SRAM row needs about
209 um of width beside the notch, which at 23,200 um2 leaves about 110 um of
height and only about 16 um of rows below the 84 um stacks. That is about
2,200 um2 of rows, against about 4,000 um2 in release 1.3 and the forward
engine's 3,153 um2 alone. So the compact floorplan takes work out of the
SRAM row:

* The reconstruction pair stands unstacked in the long arm above the notch,
  beside the cost and result units that read it. An 84 um stack does not
  fit there, since the arm is 72 um high inside the core. That takes 27 um
  out of the row.
* The west region shrinks from 34 um to 22 um. At the first site it held
  the sequencer, registers, bridge and intake with room to spare, and here
  their rows at 70% take 1,214 of its 1,712 um2.
* The inverse engine, which sat in the arm at the first site, gets a region
  of its own between pair I and the notch, 31 um wide.

The width then follows from the row: 22 um of west region, 92 um of SRAM
row with its channels, 31 um of inverse region and the 55 um notch make
200 um, and the site gives 115.8 um of height. The stacks then end 30.2 um
above the south edge, which leaves 28 um of rows below them. On the site and
row grid the die is 199.962 x 115.830 um (3703 sites by 429 rows),
23,161.6 um2.

The placed units below show where placement put them. The forward engine
fills the rows below the SRAM row from the west edge to the level buffers,
the quantizer takes the forward channel and the top of the inverse region,
the inverse engine spreads from its region under the reconstruction pair,
and the cost unit sits below pair I, between the quantizer's level buffers
and the inverse engine. Global routing overflowed on one gcell edge by one
track, at the south-west corner where the forward engine's multipliers are
densest (run compact-2).

.. figure:: images/segura_tq_compact_units.png
   :width: 100%

   Units of the routed compact macro, made by ``make compact-picture`` on
   the layout of compact-2.

Macros
------

The SRAM row keeps release 1.3's order, orientation and gaps from the
residual buffer to pair I. Facing pin edges share a 10.26 um channel, the
width that release 1.3's channels needed for pin access, hold buffers and
clock buffers. Stacks hang from the north core edge at 114.48 um, a multiple
of 2.16 um, so the macros' M4 pins stay on tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - macro
     - role
     - x (um)
     - y (um)
     - pins face
   * - ``u_intake.u_residual.u_ram``
     - residual
     - 22.356
     - 30.480
     - east
   * - ``u_forward_engine.u_core.g_transpose[0..1]``
     - pair F
     - 49.356
     - 80.880, 46.992
     - west
   * - ``u_buffers.g_level[0..1]``
     - levels 0, 1
     - 59.886
     - 72.480, 30.192
     - east
   * - ``u_buffers.g_level[2]``
     - level 2
     - 86.886
     - 72.480
     - west
   * - ``u_inverse_engine.u_core.g_transpose[0..1]``
     - pair I
     - 105.786
     - 80.880, 46.992
     - east
   * - ``u_buffers.g_recon[0]``
     - reconstruction 0
     - 144.990
     - 72.480
     - east
   * - ``u_buffers.g_recon[1]``
     - reconstruction 1
     - 171.990
     - 72.480
     - west

Note that the row's x positions keep release 1.3's place on the site and M5
track grids (x modulo 0.432 um). With the residual buffer at 22.032 um the
router left 33 spacing errors at the regfiles' edge pins against their
supply bars (run compact-1), and moved by 0.324 um it routed clean.

The reconstruction pair starts at the notch's west edge with its pin edges
facing across one channel, in which the cost unit and the result stream read
it. The inverse engine's region west of it stays clear of macros.

Pins
----

The ports keep release 1.3's edges, order, layers, shapes and pitches. The
feed column moves with the narrower west region: its 69 pins start at x =
5.772 um (18.012 um at the first site) at a pitch of 0.192 um on M5, north
and south at the same offsets, and end 2.4 um short of the residual
buffer's halo, over the west region's rows. ``core_clk`` is at mid-west
(y = 57.9 um), ``fabric_clk`` and ``core_rst_n`` 2.4 um above and below it,
the 87 AHB-Lite pins upward from 4.8 um above the middle and the scan and
test pins downward from 4.8 um below it, on M4 at 0.48 um. The 68 east pins
are centred on the arm above the notch at 0.48 um on M4.

Power grid
----------

The grid is release 1.3's: M5, M6 and M7 straps every 5.4 um over the
cells, M8 every 5.4 um, the macros' own M5 to M7 straps, and the M9 supply
pins every 21.6 um from the west edge, so abutted copies meet.

The same cell power now flows through about 24% less row area (13,043 um2
of rows against 17,177 um2 at the first site). If the drop scaled with the current
per row area (1.32 times), release 1.3's worst drop on VSS (0.80%) would
become about 1.05%, past the macro's own 1% share, and the strap pitch over the engine
rows would have to shrink by about a fifth. IR was therefore run on the
first compact floorplan with the specification's macro powers before the
pitch was set. It read 0.48% on VDD and 0.71% on VSS (3.04 and 4.49 mV,
run compact-2), within the 1% share, so the pitch stays at release 1.3's
and no strap takes M5 to M7 tracks from the routes over the macros. The
estimate did not hold because the worst drop is local. In both layouts it
lies at one of the clock tree's upper buffers (``clkbuf_2_2__f_core_clk``
at the first site, ``clkbuf_1_0_0_core_clk`` beside the forward channel
here), whose current is drawn from a few rows, and not in the engine rows
whose density rose.

Clock tree and spares
---------------------

The clock tree is built as at the first site, from the mid-west pin along
the channels, with the macro clock pins on the register tree. The reach to
the farthest sink is about 240 um (265 um at the first site), and the
insertion delay reads 226 to 276 ps at SS and 137 to 163 ps at FF, with a
skew of 50 and 26 ps (run compact-own-1). The spare islands follow release 1.3's rules on the new
floorplan: 40 islands of release 1.3's mix, 520 cells, 0.98% of the placed
cells, none in a pin channel, the feed column or the notch.

The sixteen-MAC derivative
==========================

Release 1.6, ``segura_tq_m16``, is release 1.4's lane built with 16
multiply-accumulators per engine, the most that this specification allows,
for the first encoder's site. Its function and register map are release
1.4's (ID 0x5E67_0003), and its results are the same bit for bit; only the
cycle counts change, and CAPS reads 16. It is built from release 1.4's
patched sources with one more patch that sets the top's
``MACS_PER_ENGINE`` default to 16, and implemented from synthesis at
1.0 GHz with release 1.3's macro clock gates, register bank gates and spare
islands, in release 1.0.1's outline, notch, pins and supply pins, so that
its abstract is release 1.0.1's file and it drops into the same site. Every
target of this specification holds as for release 1.3, with the starting
utilization that the fixed site gives at 16 (below).

Cycle counts at 16
------------------

At M = 16 the engines produce four outputs a group, the kernel ROM gives a
128-bit coefficient word, the upper output pair leaves a cycle after the
lower one, and the output FIFO is 16 deep. A whole-block pass is then
W = 4,096 and a split S = 2,560 cycles for 32x32 units, W = 512 and S = 320
for 16x16, so the steady interval 2W + S is 10,752 and 1,344 cycles. The
two quantizer and two dequantizer lanes and the single residual port stay
as specified. On a 4-point pass two outputs of a group go to the same
regfile of the transpose pair and the quantizer lanes take two values a
cycle, so those passes run at half rate.

The locked bench of release 1.4, run unchanged on the patched RTL at 16,
passed all 16 of its runs and measured these intervals (sign-off bench
check, run m16-1):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - unit
     - at 8 (release 1.4)
     - at 16
     - goal at 16
     - speed-up
   * - 32x32
     - 21,735
     - 11,115
     - 14,175
     - 1.96
   * - 16x16
     - 2,933
     - 1,665
     - 1,785
     - 1.76

The goals are this specification's 27,000 and 3,400 cycles at 8 plus 5%,
scaled by M/8. The 32x32 interval is 363 cycles above 2W + S and the 16x16
one 321 above, against 231 and 245 at 8: the fill stays, and the 4-point
passes of the 16x16 splits add their half-rate cycles.

Size and flops
--------------

The first synthesis at 16 gave 59,820 cells in 14,128 um2 with the macros,
10,637 of them registers, against 47,227 cells and 8,965 registers for
release 1.3 (``scripts/unit_areas.py`` on both netlists):

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - unit
     - cells at 8 (um2)
     - cells at 16 (um2)
     - rows needed at 70% (um2)
     - rows given (um2)
   * - sequencer, registers, bridge, intake (west region, 31.9 um wide)
     - 721
     - 720
     - 1,214
     - 3,890
   * - forward engine (rows below the SRAM row and the forward channel)
     - 1,875
     - 2,703
     - 4,557
     - 3,962
   * - quantizer (channel between the level buffers and under level 2)
     - 967
     - 980
     - 1,651
     - 1,485
   * - cost unit
     - 836
     - 858
     - 1,446
     -
   * - inverse engine (37 um of full-height rows east of pair I)
     - 1,703
     - 2,551
     - 4,300
     - 5,048
   * - result unit and buffer control (arm above the notch)
     - 395
     - 388
     - 654
     - 2,784
   * - all, with the gates of no unit
     - 6,505
     - 8,211
     - 13,842
     - 17,169

Rows needed are the cells at synthesis grown by 18% for the scan swap, the
tree, the repairs and the spares (the routed release grew by 16.8%) at 70%
local density. Regions share their edges: the forward engine takes the
south of the west region, and the quantizer and cost unit take rows of the
west region, of the arm and under pair I. The forward engine's cells are
1.44 times release 1.3's, and the inverse engine's 1.50 times. The
specification's estimate of 18,109 cells per forward engine at 16 compares
with 19,905 cells in this netlist's forward unit (13,784 at 8), which also
counts the gates that the count gives the unit by its neighbours' votes.

The registers grew by 1,672, near the 1,750 that the plan estimated with
the upper output pair: products and accumulators of 16 more
multiply-accumulators, the reductions and round-and-clip stages of the
upper pair, the wider ROM word, the deeper FIFO and the 4-point throttle.
After the scan swap 10,688 flops stand in the eight chains (1,336 each),
against 9,006 in release 1.3. Shift power was estimated from the count
before the tree was built: release 1.3's 7.77 mW times 10,688 / 9,006 gives
9.2 mW, within the 10 mW limit. The routed release reads 9.75 mW, 6% above
the estimate, which took release 1.3's shift power per flop. By group, the
clock network and registers scaled with the flops, but the logic grew 53%
(the multiply-accumulators add more gates behind each flop) and the macros
did not grow, which together give the 6%.
The tree's sinks grow by 19%, which adds at most one buffer level, about
10 ps, to release 1.3's insertion of 230 to 271 ps at SS; the routed tree
reads 241 to 285 ps at SS and 141 to 169 ps at FF, with skews of 45 and
28 ps (run m16-own-1).

Utilization
-----------

The outline is release 1.0.1's, fixed by the site and its abstract. At 54%
the L of 24,389 um2 holds about 7,130 um2 of cells beside the 6,039 um2 of
macros, and the engines at 16 add about 1,620 um2, so the start is about
61% ((7,130 + 1,620 + 6,039) / 24,389) and cannot be 54% in this outline.
This specification therefore states 61% at the floorplan for release 1.6,
and the floorplan check holds the placed design to it within the base's
3 points, as it holds release 1.0.1 to 54%. The floorplan reads 61.8% after
the scan swap (run m16-1), and the routed release fills 64.8% of the L.

Floorplan
---------

Release 1.3's rows below the SRAM row hold the forward engine at 8, but its
rows beside pair I do not hold the inverse engine at 16: the reconstruction
pair stands between pair I and the arm. So the reconstruction pair, which
the cost unit writes and the result stream reads, leaves the SRAM row for
the arm above the notch, side by side from the notch's west edge with pin
edges facing across one 10.26 um channel, 42 um tall so that the east pins
below it stay free. Pair I's pin edge (east) then faces 37 um of
full-height rows for the inverse engine. Every other macro keeps release
1.3's x and orientation, so the regfiles' edge pins keep their place on the
M5 track grid.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - macro
     - role
     - x (um)
     - y (um)
     - pins face
   * - ``u_intake.u_residual.u_ram``
     - residual
     - 34.020
     - 39.120
     - east
   * - ``u_forward_engine.u_core.g_transpose[0..1]``
     - pair F
     - 61.020
     - 89.520, 55.632
     - west
   * - ``u_buffers.g_level[0..1]``
     - levels 0, 1
     - 71.550
     - 81.120, 38.832
     - east
   * - ``u_buffers.g_level[2]``
     - level 2
     - 98.550
     - 81.120
     - west
   * - ``u_inverse_engine.u_core.g_transpose[0..1]``
     - pair I
     - 117.450
     - 89.520, 55.632
     - east
   * - ``u_buffers.g_recon[0]``
     - reconstruction 0
     - 164.916
     - 81.120
     - east
   * - ``u_buffers.g_recon[1]``
     - reconstruction 1
     - 191.916
     - 81.120
     - west

The pins are release 1.3's: the PINS section of the floorplan DEF,
supply pins included, is release 1.3's line for line (``make
check-pins-m16``). The placed units below follow the data flow: forward
engine below the SRAM row and in the south of the west region, quantizer in
the west region and at the top of the inverse region, cost unit under level
2 and pair I, inverse engine east of pair I and under the reconstruction
pair, result unit against the east pins. Global routing overflowed on 5
gcell edges by one track each and detailed routing ended with no violation
(run m16-1).

.. figure:: images/segura_tq_m16_units.png
   :width: 100%

   Units of the routed sixteen-MAC macro, made by ``make m16-picture`` on
   the layout of m16-1.

Power grid and IR drop
----------------------

The logic's power roughly doubles while the engines' rows grow by about
15%, so the drop under the engines could pass the macro's own 1% share at
release 1.3's M5 to M7 strap pitch. The grid script is release 1.3's; it
generates the rails and the macros' own straps around the macros where
they now stand, and the M8 and M9 straps and the supply pins stay. IR was
run with the 16-MAC workload's activity on the first floorplan before the
pitch was set: 0.40% on VDD and 0.63% on VSS (2.49 and 3.98 mV at SS,
run m16-1), within the 1% share. As in releases 1.3 and 1.5 the worst points
are clock tree buffers (``clkbuf_0_core_clk`` by the clock pin and
``clkbuf_6_1__f_core_clk`` in the west region), not the engine rows, so the
pitch stays and no strap takes M5 to M7 tracks from the engine-to-regfile
routes.

Power and energy
----------------

The sign-off power check reads 59.56 mW for the workload run at SS, of
which 46.19 mW are the macros (the specified 38 mW and their clock and pin
energy from the typical views), against 54.01 mW for release 1.3 and the
72 mW goal (run m16-1). The plan estimated about 62 mW. The lane does the
same work in about half the time, so the energy of a unit falls:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - energy of a unit (power x interval)
     - release 1.3
     - release 1.6
     - ratio
   * - 32x32
     - 1,174 nJ
     - 662 nJ
     - 0.56
   * - 16x16
     - 158 nJ
     - 99 nJ
     - 0.63

An idle lane takes 2.57 mW and scan shift 9.75 mW, against 5 and 10 mW
(run m16-own-1).

Feed-bus load
-------------

A 16x16 unit takes 65 beats of the feed bus and a 32x32 unit 257. Eight
lanes at the measured intervals load the bus to 8 x 65 / 1,665 = 31% with
16x16 units and 8 x 257 / 11,115 = 18.5% with 32x32 units, against 18% and
9.5% at 8. From a credit the sender has 2W cycles to deliver the next unit
before the lane waits for it: 8,192 cycles for 32x32 and 1,024 for 16x16,
half the time at 8.

The sixteen-MAC lane at 1.1 GHz
===============================

Release 1.7, ``segura_tq_m16_1100``, gives the encoder's faster bin, whose
core clock runs at 1.1 GHz, the sixteen-MAC lane of release 1.6 in place of
release 1.2's 8-MAC lane. A 32x32 unit then takes 10.1 us (11,115 cycles),
against 19.8 us for release 1.2. Its RTL is release 1.6's patched copy with
a release 1.7 patch on top, and the results, ID (0x5E67_0003) and CAPS (16)
are release 1.6's. It is implemented from synthesis for a 909 ps core clock
in release 1.0.1's outline, notch, pins and LEF abstract, with the
low-power base's budgets.

Clocks and budgets
------------------

The core clock is 909 ps with the specification's uncertainties, and the
fabric clock, the shift clock and both modes are those of release 1.2.
Crossings and the core reset pin are bounded by 909 ps. The port budgets
stay in picoseconds, as for release 1.2 (see Budgets of the grade), so an
input keeps 459 ps inside the macro and a feed output 359 ps. The
functional SDC is release 1.2's. The shift SDC differs in one respect,
described below.

Paths at 909 ps
---------------

Release 1.6's routed layout, timed with the grade's SDC, misses at 530
endpoints by up to 64.7 ps. The worst are the ``result_ready`` input into
the result unit's queue count and reservation count (-64.7 and -63.2 ps),
where the port's 416 ps went mostly to a 3-bit sum with the pop inside it
(three full adders, 244 ps), behind the input buffer, a hold buffer and the
pop gate, with the capturing flops clocked 44 ps before the mean arrival
that the budget counts from. The engines' and quantizer's products miss by
up to 59 ps and the cost unit by 44 ps. The output ports, the feed bus and
the macro paths all meet.

The release 1.7 patch forms both counts from registers, once without and
once with a pop, and keeps the queue's fill flag in a register, so that
``result_ready`` reaches the counts through one gate and a select. The
products are left to synthesis at 909 ps from LVT and RVT, which recovered
the same kind of path in release 1.2. With both, the first layout meets the
period: +24.8 ps at global route with the tree built, and routed +32.1 ps
by the flow (+40.0 ps at sign-off), with the result port at +48.1 ps and
its counts at +123 to +130 ps (run record of release 1.7).

Macro gates in shift
--------------------

The macro clock gates of the low-power base have no test term, so in scan
shift they follow the shifted enables and clock the macros at random. The
release 1.7 patch gives each gate ``scan_en`` and holds it closed while
``scan_en`` is high. The macros hold no scan state, and with ``scan_en``
low, in capture and in the functional mode, the gates are unchanged.

Release 1.2's shift SDC holds ``scan_en`` at 1 by case analysis. With the
new gates the timer would then see every macro gate's enable as a constant
0, stop all 14 macro clocks and leave every macro pin unconstrained. The
grade's shift SDC therefore times ``scan_en`` as an input on the tester
clock with the 2.0 ns shift budget, and keeps the functional mode's 909 ps
bound and cut hold check on the bridge's crossings, which are live in shift
once ``scan_en`` is free and would otherwise be timed as ordinary paths on
the shared tester clock. The bounds start at the flip-flops alone, so the
path from chain 7's lockup latch into the core part of the chain keeps its
checks. The functional paths are timed at 10 ns in shift as well.

Power and IR
------------

Power scales with the clock, as for release 1.2 (1.10 times), and the grade
maps some logic to larger cells. The plan estimated about 66 mW for the
workload, 2.7 mW idle and 10.0 mW for shift with the old gates, or about
8.5 mW with the gates closed in shift. The routed release reads 65.38 mW
(50.67 mW of it the macros) against 72 mW, 2.67 mW idle against 5 mW, and
8.17 mW in shift against 10.0 mW, where the macros draw 1.30 mW against
2.92 mW in release 1.6. IR was estimated at 0.44% on VDD and 0.70% on VSS
from release 1.6's figures times 1.1, and reads 0.54% and 0.78% (4.89 mV,
at a clock buffer), within the macro's 1% share, so the grid is release
1.6's.
