===================
Segura-TQ interface
===================

The lane has four interfaces: the feed bus, which enters at the north edge
and leaves at the south edge one cycle later, the result stream and the
credit on the east edge, and an AHB-Lite slave on the west edge. Everything
except the AHB-Lite slave runs on ``core_clk``. Inputs are sampled and
outputs are launched on the rising edge of their clock. Budgets are the
outside part of the period, counted from the mean clock arrival at the
registers.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 11 12 37

   * - name
     - width
     - dir
     - clock
     - edge
     - budget (func)
   * - ``feed_in_data``
     - 64
     - in
     - core
     - north
     - 450 ps input
   * - ``feed_in_valid``, ``feed_in_last``
     - 1
     - in
     - core
     - north
     - 450 ps input
   * - ``feed_in_tag``
     - 3
     - in
     - core
     - north
     - 450 ps input
   * - ``feed_out_data``
     - 64
     - out
     - core
     - south
     - 550 ps output, 3 fF
   * - ``feed_out_valid``, ``feed_out_last``
     - 1
     - out
     - core
     - south
     - 550 ps output, 3 fF
   * - ``feed_out_tag``
     - 3
     - out
     - core
     - south
     - 550 ps output, 3 fF
   * - ``feed_credit``
     - 1
     - out
     - core
     - east
     - 450 ps output
   * - ``result_data``
     - 64
     - out
     - core
     - east
     - 450 ps output
   * - ``result_valid``, ``result_last``
     - 1
     - out
     - core
     - east
     - 450 ps output
   * - ``result_ready``
     - 1
     - in
     - core
     - east
     - 450 ps input
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - 1
     - in
     - fabric
     - west
     - 1.0 ns input
   * - ``ahb_haddr``
     - 12
     - in
     - fabric
     - west
     - 1.0 ns input
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - west
     - 1.0 ns input
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - west
     - 1.0 ns input
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - west
     - 1.0 ns input
   * - ``ahb_hresetn``
     - 1
     - in
     - fabric
     - west
     - 1.0 ns input, synchronous
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1
     - out
     - fabric
     - west
     - 1.0 ns output
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - west
     - 1.0 ns output
   * - ``core_clk``
     - 1
     - in
     -
     - west, middle
     - 1.000 ns period
   * - ``fabric_clk``
     - 1
     - in
     -
     - west
     - 2.500 ns period, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - none
     - west
     - asynchronous assertion, active low
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static
     - west
     - low in functional use
   * - ``scan_in``
     - 8
     - in
     - shift
     - west
     - 2.0 ns input in ``shift``
   * - ``scan_out``
     - 8
     - out
     - shift
     - west
     - 2.0 ns output in ``shift``

Inputs other than the clocks are driven by a BUFx4 (RVT) outside. Outputs see
3 fF on the feed bus and 10 fF elsewhere.

Feed bus
========

Feedthrough
-----------

``feed_out_*`` is ``feed_in_*`` delayed by one ``core_clk`` cycle, for every
beat and every tag, including the beats that this lane keeps. The bus has no
ready signal, and the lane accepts every beat. While the core domain is in
reset all ``feed_out_*`` outputs are 0.

Units
-----

A beat with ``feed_in_valid`` = 1 and ``feed_in_tag`` equal to the lane id
belongs to this lane. Other beats are ignored apart from the feedthrough.
Beats of different lanes may interleave in any way, and each lane sees its
own beats in order. The beats of a lane form units, each a header followed by
data beats.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [15:0]
     - unit id
   * - [31:16]
     - lambda, unsigned Q8
   * - [38:32]
     - QP, 0 to 79 supported, 80 to 127 unsupported
   * - [41:40]
     - size: 0 is 16x16, 1 is 32x32, 2 and 3 unsupported
   * - others
     - ignored

A 16x16 unit has 64 data beats and a 32x32 unit 256. Each carries four
samples of the unit in raster order, sample j of the beat in bits
[16j+10:16j] as 11-bit two's complement. Bits [16j+15:16j+11] are ignored.

A unit ends at the beat count given by its header or at an earlier beat with
``feed_in_last`` = 1, whichever comes first. A well-formed unit has
``feed_in_last`` on its final data beat and nowhere else. The next beat for
this lane after a unit ends is a header.

Malformed units
---------------

A unit is malformed when:

a. its header has an unsupported size or QP; the lane then ignores this
   lane's beats up to and including the first one with ``feed_in_last`` = 1,
   which may be the header itself;
b. its header has ``feed_in_last`` = 1 and no data follows;
c. ``feed_in_last`` comes before the final data beat;
d. the final data beat has no ``feed_in_last``; the unit still ends at its
   count, so the following beat is taken as a header.

A malformed unit produces no result. If it took a residual half, it frees
that half when it ends and increments MALFORMED.

Credits
-------

The residual buffer has two halves, 0 and 1. Each half is free or busy and
has a credited bit. While CONFIG.enable is 1, the lane sends a credit for
each free half whose credited bit is clear, and sets that bit. A credit is a
cycle with ``feed_credit`` high, and at most one is sent per cycle, so two
credits take two cycles. Enabling a lane with both halves free gives two
credits.

When a header arrives, it takes a free half whose credited bit is set (half 0
if both qualify), makes it busy and clears its credited bit. A half is freed
when its unit is finished. For a malformed unit that is when the lane samples
its final beat on ``feed_in_*``. A good unit's half is freed one cycle after
the result unit forms its header beat, which follows the final J and the
result unit's copy of the unit id, mode, size and J. While CONFIG.enable is
1, a freed half's credit is sent within three core cycles of the event that
frees it.

The sender sends a unit to a lane only against a credit from that lane, and
its count of credits resets to zero together with the lane's core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a header finds no free half with its credited bit set
     - The unit is dropped and DROPPED increments. Both halves are unchanged.
       Its beats are ignored until it ends, by count or by
       ``feed_in_last``, and for an unsupported header until
       ``feed_in_last``. A malformed header that finds no half counts only
       as DROPPED.
   * - a header arrives in the cycle in which the other half's credit is sent
     - Which half the header takes is free. The count of credited free halves
       and the sender's count agree either way, and the testbench checks
       those counts, not the half.
   * - a header arrives for a half that was freed a few cycles earlier while
       the previous packet still streams
     - The header takes the half and its context. The packet keeps its own
       unit id, mode, size and J, copied before the half was freed.
   * - CONFIG.enable is cleared while units are in flight
     - Credits stop at once. Units already in busy halves complete and their
       results are sent. A free half whose credit is still held by the sender
       keeps its credited bit and accepts the unit sent against it. A half
       that becomes free while the lane is disabled stays uncredited.
   * - CONFIG.enable is set again
     - Credits are sent only for free halves whose credited bit is clear. A
       disable and enable with nothing in flight sends no credit.
   * - CONFIG.lane_id is written while a unit of this lane is arriving
     - The unit keeps the id it started with to the end. Tags are matched
       against the new id from the next header on: a header sampled on
       ``feed_in_*`` at the core edge at which the write takes effect, or
       earlier, is matched against the old id, and one sampled later against
       the new id. Before the write, the sender stops sending headers to the
       lane and waits until the last one has reached it. After the write
       completes, the sender sends under the new id, also against the
       credits that it already holds. A header with the old id that arrives
       after the write has taken effect is another lane's, and the credit
       spent on it is lost. A header still on its way down the column when
       the write takes effect arrives later, since a beat reaches copy k of
       the column k cycles after the top copy.
   * - CONFIG.lane_id is written while units are in flight or packets wait
       to be sent (release 1.1)
     - A packet carries the id that CONFIG.lane_id holds when its header
       beat is formed, as described under Result stream.
   * - two lanes are given the same lane id
     - Both take the same units and both send credits and results. Lane ids
       must be distinct.

Example: both halves are credited, and the sender sends unit A, which takes
half 0. Software clears CONFIG.enable. A finishes and half 0 becomes free,
uncredited, and no credit is sent for it. The sender still holds one credit
and sends unit B, which takes half 1. When enable is set again, half 0 is
credited at once and half 1 after B has finished.

Result stream
=============

The lane sends one packet for each good unit, in the order in which the units
arrived. Dropped and malformed units produce no packet.

.. list-table:: Result packet
   :header-rows: 1
   :widths: 22 78

   * - beats
     - content
   * - 0 (header)
     - [15:0] unit id, [17:16] mode (0 whole, 1 quarter-height, 2
       quarter-width), [18] size (0 is 16x16, 1 is 32x32), [21:19] lane id
       (release 1.1; zero in 1.0 and 1.0.1), [31:22] zero, [63:32] J
   * - 1 to N*N/4
     - levels, four per beat
   * - N*N/4 + 1 to N*N/2
     - reconstruction r[y][x], four per beat

Levels and reconstruction are in raster order (y, x), with the value at
x + j in bits [16j+15:16j] as 16-bit two's complement. For the whole block,
level (m, k), with m the vertical and k the horizontal frequency, is at
y = m, x = k. For a split, each strip's levels are placed at the strip's
position in the unit: level (m, k) of quarter-height strip s is at
y = s*N/4 + m, x = k, and of quarter-width strip s at y = m, x = s*N/4 + k.

The lane id in the header is CONFIG.lane_id as it stands in the cycle in
which the result unit forms the header beat. That happens after the unit's
last candidate has been costed, when the result unit takes the packet, and
the beat then waits in the lane's output queue of four beats until the stream
takes it. A write of CONFIG.lane_id therefore relabels every packet whose
header has not been formed yet, including those of units that arrived under
the old id, while a header already formed keeps the old id. Packets carry the
old id up to some packet and the new id from the next one on, never a mix.
Software that wants every packet to carry the tag that its unit was sent
with changes the lane id only while the lane is idle, with STATUS bits [1:0]
and [4] all 0, and holds off the sender as the lane-id row of Requests that
meet gives.
Receivers that merge the eight lanes' streams use the field to tell the
packets apart.

A 16x16 packet is 129 beats and a 32x32 packet 513. ``result_last`` is 1 on
the final beat only. UNITS_DONE increments when that beat is accepted.

A beat is transferred on a rising edge of ``core_clk`` at which
``result_valid`` and ``result_ready`` are both 1. The lane raises
``result_valid`` without waiting for ``result_ready``. Once it is raised,
``result_valid``, ``result_data`` and ``result_last`` hold until the beat is
transferred. ``result_ready`` may change in any cycle and is ignored while
``result_valid`` is 0.

``result_ready`` may stay low for any length of time. The lane then stalls.
The result unit holds its packet, and the next unit's hand-off after its last
candidate waits for the result unit. That unit's residual half is not freed
and no credit is sent for it, and other work stops as soon as it needs a
buffer that a waiting packet holds. No data is dropped.

AHB-Lite slave
==============

Transfers
---------

A transfer is taken in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` all 1 (NONSEQ or SEQ). SEQ transfers are served one by one
like NONSEQ. The slave then inserts wait states (``ahb_hreadyout`` = 0) while
the access crosses to the core domain and back. Their number is bounded as
given under Wait states below, and it is the same for reads and writes. The
access ends with OKAY, or with ERROR as described below.

Only word accesses are supported. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are
ignored, so a narrow write writes all 32 bits of ``ahb_hwdata`` to the word
at ``ahb_haddr[11:2]``. Read data is valid on ``ahb_hrdata`` in the cycle in
which a read completes with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - transfer
     - response
   * - IDLE or BUSY, or ``ahb_hsel`` = 0
     - OKAY with no wait state
   * - any address in the map
     - OKAY after wait states, the access performed
   * - unmapped address
     - OKAY after wait states, reads 0, write ignored
   * - write to a read-only register
     - OKAY after wait states, write ignored
   * - any transfer while the bridge sees the core domain in reset, including
       one already waiting when the reset arrives
     - ERROR, the access not performed
   * - any transfer while ``ahb_hresetn`` = 0
     - not accepted

ERROR takes two cycles: ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then
``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 1. When no transfer is in
progress, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0.

Each access completes in the core domain before it is answered, so a read
that follows a write to the same register returns the written value.

Wait states
-----------

When the slave has been idle for a while, the bridge raises its request to
the core at the first fabric edge of the data phase. The request passes a
two-flop synchronizer, and the register file takes the access on the third
core edge after the request and writes or reads the register on the fourth.
The acknowledge rises on the fifth core edge. It passes a two-flop
synchronizer on the fabric side, and ``ahb_hreadyout`` rises one fabric edge
later. Because the fifth core edge comes 4 to 5 core periods after the
request (4 to 5 ns at 1.0 ns, 3.6 to 4.5 ns at 909 ps), the acknowledge is
taken by the second fabric edge after the request, and an access has 5 wait
states. Counting the fabric edges of the data phase from 1, the request
rises at edge 1, the acknowledge is taken at edge 3 and seen at
edge 4, ``ahb_hreadyout`` rises at edge 5, and the master samples it high at
edge 6. Since the clocks are asynchronous, a core edge can meet a fabric
edge, and an acknowledge that changes in the synchronizer's setup and hold
window can be taken one cycle later, which adds one wait state.

Before it raises a new request, the bridge waits until it has seen the
acknowledge of the previous access low for three fabric cycles. The core
lowers its acknowledge two to three core cycles after the request falls, so
the next request can rise no earlier than 5 or 6 fabric cycles after the
previous access completed. An access that comes sooner waits longer.

The table counts the fabric cycles with ``ahb_hreadyout`` low in the data
phase of an access that ends with OKAY, against the number n of fabric cycles
that the slave was idle before the address phase. n counts from the fabric
edge at which the previous NONSEQ or SEQ transfer to this slave completed,
with OKAY or ERROR, or from the first edge after a fabric reset, whichever is
later, to the edge that samples the address phase. A transfer that follows
the previous one at once has n = 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - idle cycles before the address phase
     - wait states
   * - n of 5 or more
     - 5 or 6
   * - n of 0 to 4
     - 5 to 11 - n

For example, a write issued in the cycle after the previous access completed
(n = 1) gets 8 or 9 wait states, or 10 when its acknowledge is taken late.
After a fabric reset the first access waits for the acknowledge in the same
way, so an access in the first cycle after the reset gets 7 to 11.

The bounds hold for the 2.5 ns fabric period with a core period of 1.0 ns or
909 ps. An ERROR response takes the two cycles given above.

Register map
------------

Addresses are byte addresses within the lane's 4 KiB window. Bits not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 7 15 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5E67_0003
     - constant, one value for each function (see Telling the releases
       apart)
   * - 0x004
     - CONFIG
     - RW
     - 0x0000_0000
     - [0] enable, [10:8] lane_id
   * - 0x008
     - QUANT_OFFSET
     - RW
     - 0x0000_0055
     - [8:0] rounding offset in 1/512 of a step (85)
   * - 0x00C
     - ESCAPE
     - RW
     - 0x0000_0010
     - [7:0] ESC (16)
   * - 0x010
     - CBF_COST
     - RW
     - 0x0103_0401
     - [7:0] CF[0][0] = 1, [15:8] CF[0][1] = 4, [23:16] CF[1][0] = 3,
       [31:24] CF[1][1] = 1
   * - 0x020
     - RATE_TABLE0
     - RW
     - 0x0806_0401
     - RT[0] to RT[3] in bytes 0 to 3 (1, 4, 6, 8)
   * - 0x024
     - RATE_TABLE1
     - RW
     - 0x0C0B_0A09
     - RT[4] to RT[7] (9, 10, 11, 12)
   * - 0x028
     - RATE_TABLE2
     - RW
     - 0x100F_0E0D
     - RT[8] to RT[11] (13, 14, 15, 16)
   * - 0x02C
     - RATE_TABLE3
     - RW
     - 0x1413_1211
     - RT[12] to RT[15] (17, 18, 19, 20)
   * - 0x040
     - STATUS
     - RO
     - 0x0000_0000
     - [1:0] half h busy, [3:2] half h credited (bit 2+h), [4] result
       stream active
   * - 0x044
     - UNITS_DONE
     - RO
     - 0
     - [31:0] packets completed, wraps at 2^32
   * - 0x048
     - MALFORMED
     - RO, W clears
     - 0
     - [15:0] malformed units, saturating; a write of any value clears it
   * - 0x04C
     - DROPPED
     - RO, W clears
     - 0
     - [15:0] dropped units, saturating; a write of any value clears it
   * - 0x050
     - CAPS
     - RO
     - 0x0000_0008
     - [4:0] ``MACS_PER_ENGINE``: 8, and 16 (0x0000_0010) in releases 1.6
       and 1.7

STATUS is a live view, and it reads 0 after a core reset because both halves
are then free and uncredited and no packet is active. The result stream is
active from the moment the result unit takes a packet until its last beat is
transferred.

Clearing the counters
---------------------

A core reset clears all three counters. In the array a lane's core is never
reset alone, because that would cut the feed beats passing to the lanes below
it, so from release 1.4 software can clear MALFORMED and DROPPED by writing
any value to them. The write takes effect on the fourth core edge after the
request, on which the register is written (see Wait states), and a read that
follows it returns 0 unless an event has come in between. MALFORMED and
DROPPED count on the second core edge after the edge that samples the beat
on ``feed_in_*`` that ends or drops the unit. When the clear and an increment
fall on the same core edge, the clear wins and the counter reads 0
afterwards, so an event on that edge is not counted. A counter that has
saturated at 0xFFFF counts again from 0 after a clear. UNITS_DONE stays read
only, because it wraps and software takes differences of it; a write to it
is answered with OKAY and changes nothing. A write during a core reset is
answered with ERROR and not performed, as every access then is, so it does
not clear a counter. Releases 1.0.1 to 1.3 ignore writes to all three
counters, and software tells them apart by ID.

Telling the releases apart
--------------------------

ID changes with every change of function that software can see, and only
then. The 1.1 GHz grade and the low-power base are implementations of
release 1.1's function, so they read its ID. The compact and sixteen-MAC
derivatives have release 1.4's function and registers, so they read its ID,
and release 1.7 is release 1.6 at 1.1 GHz and reads as release 1.6.
Results are the same bit for bit at 8 and 16 multiply-accumulators, and only
the cycle counts differ, so software that needs the rate reads CAPS.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - release
     - ID
     - what software sees
   * - 1.0, 1.0.1
     - 0x5E67_0001
     - the base function; header bits [21:19] read zero
   * - 1.1
     - 0x5E67_0002
     - the lane id in every result header
   * - 1.2 (1.1 GHz grade)
     - 0x5E67_0002
     - release 1.1's function
   * - 1.3 (low-power base)
     - 0x5E67_0002
     - release 1.1's function
   * - 1.4
     - 0x5E67_0003
     - release 1.3 with MALFORMED and DROPPED cleared by a write
   * - 1.5 (compact derivative)
     - 0x5E67_0003
     - release 1.4's function
   * - 1.6 (sixteen-MAC derivative)
     - 0x5E67_0003
     - release 1.4's function and results in fewer cycles; CAPS reads 16
   * - 1.7 (sixteen-MAC lane at 1.1 GHz)
     - 0x5E67_0003
     - release 1.6, with its cycle counts; CAPS reads 16

Register writes and units
-------------------------

CONFIG.enable acts at once on credit sending, and a write takes effect in
the core before the slave answers it on the bus. A write that sets
CONFIG.enable while a half is free and uncredited raises ``feed_credit`` for
that half at the fifth core edge after the request, the edge at which the
acknowledge rises (see Wait states). The write completes five fabric cycles
after its request, or six when the acknowledge is taken late, so the first
credit rises a fixed time before the fabric edge at which the write
completes. With Tf the fabric and Tc the core period:

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - case
     - first ``feed_credit`` rise before the write completes
     - Tc = 1.0 ns
     - Tc = 909 ps
   * - acknowledge taken by the second fabric edge
     - 5 Tf - 5 Tc to 5 Tf - 4 Tc
     - 7.5 to 8.5 ns
     - 7.95 to 8.86 ns
   * - acknowledge taken one fabric cycle late
     - 6 Tf - 5 Tc to 6 Tf - 4 Tc
     - 10 to 11 ns
     - 10.45 to 11.36 ns

Each window holds exactly one core edge. For example, a lane at 1.0 ns
enabled after reset with both halves free sends its first credit about 8 ns,
or 8 core cycles, before the slave answers the write, and the second one in
the next cycle. No credit comes earlier, and none is sent at that edge when
CONFIG.enable was already set or no half is free and uncredited.

QUANT_OFFSET, ESCAPE, CBF_COST and RATE_TABLE are copied into the half's
unit context when a header takes the half, so a write during a unit takes
effect from the next header on and never changes a unit in progress. A
header is taken on the core edge after the one that samples it on
``feed_in_*``, the edge at which its half turns busy. A write that takes
effect on that edge (the fourth core edge after its request, see Wait
states) may give the unit either value. An earlier write gives the new value
and a later one the old. A read of a counter or of STATUS in the cycle in
which it changes returns either the old or the new value.

Reset
=====

Every flop in the lane resets synchronously, so the clock of a domain must
run while its reset is asserted. Each domain can be reset alone.

Core domain
-----------

``core_rst_n`` is asynchronous at the pin and must be held low for at least
three ``core_clk`` cycles. The internal core reset is asserted within three
cycles and held for 16 core cycles after the pin's release has been
synchronized. The lane takes and passes beats again from the 19th core edge
after the pin rises, or the 20th if the synchronizer takes the rise a cycle
late. With ``test_mode`` = 1 the internal reset is released one cycle after
the synchronized pin, without the 16-cycle stretch, and beats pass again
from the 4th core edge after the rise, or the 5th.

While the core domain is in reset, from the fourth core edge after the pin
falls, or the fifth if the synchronizer takes the fall a cycle late:

* ``feed_out_*`` are 0, and feed beats that arrive are neither kept nor
  passed on;
* ``feed_credit``, ``result_valid`` and ``result_last`` are 0;
* ``result_ready`` is ignored;
* every AHB transfer waiting or arriving is answered with ERROR and not
  performed.

A core reset drops every unit in flight, and a packet that was streaming is
cut without its last beat. The registers return to their reset values,
which clears CONFIG.enable and the counters, and both halves become free and
uncredited. After the reset the lane sends no credit until software sets
CONFIG.enable.

A write that reached the register file just before the reset and is then
answered with ERROR has no lasting effect, because the reset itself returns
every register to its reset value. The stretch to 16 cycles makes sure that a
write answered with ERROR is never performed after the reset ends.

The array resets its core domain as a whole together with the sender, whose
credit count returns to zero. A core reset of one lane alone would cut the
beats passing through to the lanes below, so it is not used in the array. A
receiver of the result stream discards a packet that a reset cut short.

Fabric domain
-------------

``ahb_hresetn`` is the AHB-Lite reset, asserted and released synchronously to
``fabric_clk``. It resets only the fabric side of the bridge. While it is
low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no transfer is accepted.
The core domain runs on, its registers keep their values and units continue.
``fabric_clk`` may stop while no access is in progress.

An access caught in its data phase by a fabric reset is abandoned on the bus.
A read has no side effect. A write is performed once or not at all,
depending on whether the core had taken the request, and it is never
performed with other data.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - access in the first cycle after it ends
   * - fabric reset
     - Taken and served. The bridge inserts wait states until it has seen the
       acknowledge from the core low for three cycles, then performs the
       access and answers OKAY.
   * - core reset
     - The bridge sees the end of the core reset within four fabric cycles
       after the internal release. Until then each access gets ERROR and is not
       performed. From the first access answered with OKAY on, every access
       is performed and answered with OKAY until the next reset.

A feed header that reaches the lane in the first cycles after a core reset
finds no credited half and is dropped. The array's reset of the sender keeps
this from happening in normal use.
