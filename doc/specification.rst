=========================
bannu-gce specification
=========================

bannu-gce is the gradient compression engine of the SmartNIC. It receives BF16
gradients on a 256-bit AXI4-Stream, adds each one to the FP32 residual that it
keeps for that element, and sends only the largest sums of each chunk as
(index, BF16 value) entries on a 256-bit AXI4-Stream egress. Whatever is not
sent, and the rounding error of whatever is, stays behind as the next
residual. The engine is built in ASAP7 for 1.06 GHz from eight identical lane
partitions (``gce_lane``, placed as ``u_lane0`` to ``u_lane7``) and the top
logic between them (``gce_top``).

Ports, registers, beat formats and the arithmetic of an element are defined in
*bannu-gce interface*, and this specification refers to it for them.

Data flow
=========

Every gradient beat carries sixteen gradients, and lane ``l`` takes elements
``2l`` and ``2l + 1``. All eight lanes therefore see one beat slice per cycle
and run in lockstep. A chunk is 64 beats, so each lane holds 128 elements of
it, and a tile is 16 chunks.

A chunk is handled in two passes with a threshold search between them.

1. In the first pass the lane reads the residual pair of the beat, adds the
   two widened gradients, bins each sum by magnitude, counts it in the active
   histogram bank and writes the pair of sums into the chunk buffer. This runs
   at one beat per cycle.
2. After the last beat the lane swaps banks and sends the full bank to the
   top, highest bins first. The top adds the eight histograms and runs a total
   down from the highest bin until it reaches the chunk's ``TOP_K``. That bin
   is the threshold, and it goes back to all eight lanes at once.
3. In the second pass the lane reads the sums back one row per cycle, bins
   them again and compares each bin with the threshold. A sum at or above it is
   sent as its position and BF16 value, and its residual becomes the rounding
   error. Any other sum is written back whole.

The top turns each lane's positions into element offsets, packs the entries
five to a beat behind a chunk header, and sends them in index order. Chunks
leave in the order in which they arrived.

Example of one chunk
--------------------

Take chunk 2 of a tile whose ``TILE_BASE`` is 65,536, with ``TOP_K`` = 256 and
``BIN_BASE`` = 100, which are their reset values. Lane 3 receives
element 87 of the chunk as ``j`` = 1 of beat 5, because 87 = 16 x 5 + 2 x 3 + 1.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - gradient (BF16)
     - 0x3C81 (0.015747)
   * - residual (FP32), macro 2 mod 4 = 2, row 64 x 0 + 5 = 5
     - 0x3A9D0000 (0.001198)
   * - sum (FP32)
     - 0x3C8AD000 (0.016945)
   * - bin, with exponent 121 and bit 22 clear
     - 2 x (121 - 100) + 0 + 1 = 43
   * - position in the lane
     - 2 x 5 + 1 = 11

Suppose the merged histogram holds 60 sums in bin 45, 110 in bin 44 and 140
in bin 43, and none above. The running total reaches 60, 170 and then 310,
which is the first total of at least 256, so the threshold is bin 43 and the
header count is 310. Note that the count can exceed ``TOP_K``, because a bin is
sent whole.

In the second pass our sum is in bin 43 and is sent. It rounds to the BF16
value 0x3C8B (0.016968), so the new residual is the difference, 0xB7C00000
(-0.0000229). The top adds the offset 87 to the chunk's index base,
65,536 + 1,024 x 2 = 67,584, which gives index 67,671 (0x00010857). The chunk
leaves as one header beat and 62 entry beats of five entries each, and
``tlast`` is set on the 62nd.

Lane
====

The lane holds the residuals of its 2,048 elements of a tile, the chunk
buffer, two FP32 adders, the histogram banks and the second-pass logic. All
its ports are registered inside it, next to the pin edge.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - pass
     - stage
     - cycles
   * - first
     - input register
     - 1
   * - first
     - residual read
     - 1
   * - first
     - FP32 add, two adders
     - 3
   * - first
     - bin index
     - 1
   * - first
     - histogram update and chunk-buffer write
     - 1
   * - second
     - chunk-buffer read
     - 1
   * - second
     - bin index and compare with the threshold
     - 1
   * - second
     - BF16 rounding, residual write-back and output register
     - 1

The RTL may add stages where the clock needs them, within the loop budget
below. The rules that the lane must keep are these.

* The second pass reads at most one row per cycle, and only while
  ``egress_ready`` is high. A second pass that falls behind therefore stays
  behind, which the egress queue sizing takes into account.
* The lane counts only the sums that it may send, so the merged total above
  the threshold equals the number of entries that follow.
* The histogram banks alternate. One counts the current chunk while the other
  is read out in ``B``/8 slices and cleared as it is read. The readout takes at
  most 12 cycles, well inside the 64 beats of the next first pass.
* The lane keeps two threshold registers, selected by chunk parity. A third is
  not needed, because the threshold of chunk n+2 can arrive only after its
  first pass has ended, and that pass cannot end before chunk n's second pass
  has read its last row. The loop is far longer than the one cycle from that
  read to its compare.
* The histogram spare bit is driven by a kept register whose input is tied
  low, so its path through the top is timed from the start.
* Register banks that hold still for most cycles (the histogram banks and the
  configuration copies) are clock-gated through ``gce_clock_gate``.

``HIST_BINS`` is the lane's sizing parameter. It may take any value from 48 to
96 in steps of 8 without changing the throughput, and it adds ``B``/8 cycles to
the histogram loop. The first synthesis sets it to the value that brings the
lane nearest to 24,000 cells, and it is frozen after that. Until then it is 64.

Top
===

The top holds the logic that the eight lanes share. Its units, in the order of
the data, are the following.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - CSR block
     - AXI4-Lite slave on ``clk_ctl``, the registers, the drain command
   * - reset synchronizer
     - ``gce_reset_sync`` on ``rst_n``, then a reset register for each lane
       column
   * - ingress
     - s_axis skid buffer, beat and chunk counters, framing checks, fill
       regrouping, configuration capture, relays to the lanes
   * - histogram merge
     - relays from the lanes, adder tree over eight lanes, running total,
       threshold register
   * - header queue
     - eight chunk headers in arrival order
   * - compaction and record queue
     - up to sixteen entries a row, placed in index order, stored as 26-bit
       records (BF16 value and 10-bit offset)
   * - egress packer
     - header beats, entry beats of five, drain beats, m_axis output register

The top forms the indices itself. A lane sends only a 7-bit position, which
the top widens to the 10-bit offset (16 x beat + 2 x lane + j) when it writes
the record, and the packer adds the index base from the header queue when it
builds the beat.

Memories
========

Each lane contains five SRAM macros, each behind a wrapper (``gce_sram_residual``
and ``gce_sram_chunk``). Both wrappers carry our own simulation models,
because the kit's register-file model has the wrong ports and its RAM model
ORs writes into the stored word.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per lane
     - size (um)
     - organisation
   * - residual
     - fakeram_256x64, single port
     - 4
     - 16.72 x 42.0
     - chunk c in macro c mod 4, row 64 x (c div 4) + beat, one FP32 pair a
       row
   * - chunk buffer
     - fakeregfile_128x64, one read and one write port
     - 1
     - 8.36 x 33.6
     - 128-row circular buffer, half by chunk parity, row 64 x (n mod 2) +
       beat

Here c is the chunk's position in its tile (0 to 15) and n its sequence
number. The five macros take 4 x 16.72 x 42.0 + 8.36 x 33.6 = 3,090 um2.

Residual macros
---------------

In a cycle the residual macros see at most one read, by the first pass of the
current chunk, and one write, by the second pass of an older chunk. The two are
never in the same macro. The first pass of chunk n+1 or n+2 uses macro
(n+1) mod 4 or (n+2) mod 4, while the write-back of chunk n uses n mod 4, and a
tile's 16 chunks keep the same sequence because 16 is a multiple of 4. A
single port per macro is therefore enough.

The residual macro has no write mask. A fill delivers one FP32 a cycle, so the
lane collects the pair of a row and writes it once. A drain reads a row in
alternate cycles and sends its two halves in turn.

Chunk buffer
------------

The first pass writes the ring in order and the second pass reads it in the
same order, one row each per cycle at most. Halves are not released as a
whole. The first pass of chunk n+2 may write row i as soon as the second pass
of chunk n has read row i.

The register file never sees a read and a write of one row in one cycle. With
write pointer w and read pointer r on the ring, both name the same row only
when w = r, where the buffer is empty and there is nothing to read, or when
w = r + 128, where it is full and the lane has already lowered
``ingress_ready``. We therefore rely on no read-during-write behaviour of the
macro, and the wrapper model flags such a cycle as an error.

At full rate three chunks can be live at once. With a loop of 24 cycles,
chunk n's last beat at cycle 0 gives its second pass rows 0 to 63 in cycles 24
to 87. Chunk n+1 fills the other half in cycles 1 to 64 and gets its threshold
at cycle 88, and chunk n+2 starts writing row 0 at cycle 65. Between cycles 65
and 87, chunk n is in its second pass, chunk n+1 waits for its threshold and
chunk n+2 is in its first pass. In that steady state the ring holds 64 + 24 =
88 rows and 40 are free.

Histogram loop
==============

The loop runs from a chunk's last gradient beat at a lane's input to its
threshold at every lane's input, and the requirements allow at most 40 cycles
for it without contention. With the lane ports registered, our budget is this.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - lane input register
     - 1
   * - residual read
     - 1
   * - FP32 add
     - 3
   * - bin index
     - 1
   * - histogram update
     - 1
   * - bank swap and readout of ``B``/8 slices, highest first
     - ``B``/8
   * - lane output register
     - 1
   * - spine relay to the merge
     - 2
   * - merge adder tree and running total
     - 2
   * - threshold register
     - 1
   * - spine relay to the lanes
     - 2
   * - lane threshold register
     - 1
   * - total
     - 16 + ``B``/8

The loop is 22 cycles at 48 bins, 24 at 64 and 28 at 96. That leaves at least
12 cycles, which the RTL may spend on pipelining. A lane's bin count reaches
at most 128 and fits 8 bits, and the merged count reaches at most 1,024 and
fits 11 bits.

The testbench measures the loop at the chosen ``HIST_BINS`` and fails if it
exceeds 40 cycles. Stages that the RTL adds are entered in this table.

Flow control
============

Each handshake between a lane and the top is registered at both ends, so
readiness travels as a registered level. The receiving side must keep room
for everything that can still arrive after it lowers its ready.

Ingress
-------

A lane lowers ``ingress_ready`` while fewer than ``INGRESS_SLACK`` = 8
chunk-buffer rows are free, counting rows held by beats already in its
pipeline as taken. Beats still on the way when the top sees the level low are
these.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - lane ready register
     - 1
   * - spine relay to the ingress control
     - 2
   * - ingress control register
     - 1
   * - spine relay to the lanes
     - 2
   * - lane input register
     - 1
   * - beats that can still arrive
     - 7

The slack of 8 covers the 7 with one row to spare. If the RTL adds a relay
stage on this path, ``INGRESS_SLACK`` grows with it. The s_axis skid buffer
covers the top's own port, where ``s_axis_tready`` is a registered output.

Egress record queue
-------------------

The record queue is sized so that the worst burst at 25% density passes
without lowering ``egress_ready``. A lowered ready stalls the second pass, and
because the second pass runs no faster than the first, the lag is not
recovered. The free rows of the chunk buffer absorb one such stall, but the
next burst finds them used, and ingress then falls below 16 elements a cycle.
We therefore give the chunk buffer's slack no credit.

In the worst burst, two adjacent chunks carry 256 entries each and all 512 sit
in 32 consecutive rows, the last 16 rows of chunk n and the first 16 of chunk
n+1. Rows reach the queue at 16 entries a cycle while the packer sends one
beat a cycle of five entries or a header. We let both chunks' header beats
fall inside the burst, which is pessimistic by at most 10 entries. After t
rows (t of at least 2) the queue holds

::

    W(t) = 16 t - 5 (t - 2) = 11 t + 10

records, which reaches 362 at the end of the burst.

The top lowers ``egress_ready`` while its free records are fewer than the
records that can still arrive after it decides. That number is bounded by
16 R, where R is the number of rows on the ready loop, and also by the entries
still due for chunks whose thresholds have been sent, which the top knows from
the header counts. In the burst the entries still due are 512 - 16 t. For
``egress_ready`` to stay high, the depth must cover

::

    N(t) = W(t) + min(16 R, 512 - 16 t)

N(t) rises until t = 32 - R and falls after it, so its peak is
N = 11 (32 - R) + 10 + 16 R = 362 + 5 R.

.. list-table:: N(t) in records
   :header-rows: 1

   * - rows into the burst, t
     - W(t)
     - R = 8
     - R = 10
     - R = 12
   * - 8
     - 98
     - 226
     - 258
     - 290
   * - 16
     - 186
     - 314
     - 346
     - 378
   * - 20
     - 230
     - 358
     - 390
     - 422
   * - 22
     - 252
     - 380
     - 412
     - 412
   * - 24
     - 274
     - 402
     - 402
     - 402
   * - 28
     - 318
     - 382
     - 382
     - 382
   * - 32
     - 362
     - 362
     - 362
     - 362

.. list-table:: Record queue depth
   :header-rows: 1

   * - rows on the ready loop, R
     - 8
     - 9
     - 10
     - 11
     - 12
   * - minimum depth, 362 + 5 R
     - 402
     - 407
     - 412
     - 417
     - 422

The expected ready loop is 10 rows: the top's ``egress_ready`` register (1),
the spine relay to the lanes (2), the lane's ready register (1), the
second-pass read, compare and output register (3), the spine relay back (2)
and the compaction stage (1). The RTL confirms R and the queue takes the
depth from the table. Each cycle that the packer needs between a record's
write and its first chance to send it adds 5 records. The RTL may round the
depth up to suit its write width of 16 records.

At 412 records of 26 bits the queue holds about 10,700 flops, which is the
largest single part of the top.

Header queue
------------

At each threshold the top pushes one entry into an in-order queue of 8: the
index base (from the chunk's tile base), the chunk sequence number, the
threshold, the entry count and the flag (the OR of the lanes' spare bits over
the chunk). The packer pops an entry when it sends that chunk's header, and it
uses the count to know where the chunk's records end.

While the queue is full, the top holds the threshold and does not send it to
the lanes. Their second pass cannot start, the chunk buffer fills, and the
lanes lower ``ingress_ready``, so a long stall on ``m_axis`` reaches
``s_axis`` instead of overwriting a header. Because the histogram bus has no
ready, the merge must keep two thresholds while it waits, the one held and
the next chunk's. No third chunk can reach the merge, since its first pass
needs rows that the held chunk has not yet read.

With ``m_axis_tready`` high the queue holds at most three entries at 25%
density. The record backlog of at most 422 records drains in 85 beats, while a
new threshold arrives every 64 cycles, so the queue fills only under sustained
back-pressure on egress.

Configuration capture
=====================

``TOP_K``, ``BIN_BASE`` and ``TILE_BASE`` are captured for each chunk at its
first beat, as *bannu-gce interface* (Registers) requires. Each is held in
four copies selected by chunk sequence number mod 4, and the copies are
cleared only by ``rst_n``.

Two copies by parity are not enough. As the example under *Chunk buffer*
shows, the first pass of chunk n+2 can run while the second pass of chunk n
is still binning its sums with chunk n's bin base, and n and n+2 have the same
parity. Three copies would do, and four keep the selection to two bits of the
sequence number.

.. list-table::
   :header-rows: 1

   * - value
     - kept in
     - needed from
     - needed until
   * - ``BIN_BASE``
     - each lane, sent as ``config_bin_base`` with the first beat
     - first beat
     - last compare of the second pass
   * - ``TOP_K``
     - top
     - first beat
     - threshold
   * - ``TILE_BASE``
     - top, then the header queue as index base
     - first beat
     - header push

Fill and drain
==============

Fill and drain share the streams with the gradients and are kept apart from
them by three ordering rules.

* A fill beat waits at ``s_axis`` until all lanes report ``status_idle``,
  so no second pass of an earlier chunk can overwrite a filled residual.
* A drain waits until every chunk accepted before the command has written
  back its residuals (all lanes idle) and has left ``m_axis`` (header and
  record queues empty). The drain beats then follow the last chunk on the
  same stream.
* The write response to the drain command is sent only after the core has
  registered the command, so a read of ``STATUS`` after the response already
  shows ``drain_busy``.

The command crosses from ``clk_ctl`` to ``clk`` as a request level that the
CSR block holds until the core's answer returns. The CSR block completes the
write with SLVERR instead when the core reports that it is in reset, or when
one of the other conditions of *bannu-gce interface* (Drain) holds.

During a drain each lane reads one FP32 a cycle with both ``egress_valid``
bits high, and the top groups eight residuals into a drain beat. During a
fill the top splits each fill beat so that each lane receives one FP32 a
cycle. Both run at one beat a cycle, so a tile's fill or drain takes 2,048
cycles.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - clocks
   * - ``clk``
     - 943 ps
     - centre of the south edge, between the two streams
     - lanes and all top logic but the CSR block
   * - ``clk_ctl``
     - 1,886 ps
     - west edge
     - CSR block and AXI4-Lite interface

``clk_ctl`` is ``clk`` divided by two in the NIC's clock generator, with
aligned rising edges. The two are synchronous, and each crossing between them
is a plain timed path with no synchronizer. The AXI4-Lite ports and
``s_axil_aresetn`` are timed against ``clk_ctl``.

Clock tree
----------

``clk`` runs north from its pin along the central channel between lane
columns 1 and 2 to the centre of the spine. There it splits into a balanced
tree with one tap at the middle of each lane column. Each tap feeds the clock
pins of the column's upper and lower lane, which sit at the middle of their
pin edges and so face each other across the spine, and the spine registers
around it. The lanes' insertion delay comes from their timing views, and the
top balances its own registers against it. Port budgets count from the mean
clock arrival at the port registers, and the integration notes give that
latency so that the NIC can balance its side.

``clk_ctl`` drives only the CSR block at the west end of the spine. Its tree
is padded towards ``clk``'s latency at the CSR block, but the two trees share
no buffer. With both near 440 ps, 5% early and late derates leave up to
440 x 0.05 x 2 = 44 ps of skew that no matching removes, so hold repair covers
the rest on the few crossing registers.

Resets
------

The behaviour of each reset, alone and together, is defined in
*bannu-gce interface* (Clocks and resets). The design meets it with these
rules.

* Every flop resets synchronously, because no ASAP7 scan flop has an
  asynchronous reset.
* ``rst_n`` is synchronized to ``clk`` in ``gce_reset_sync``. The synchronized
  reset drives a reset register for each lane column, and the lane registers
  its ``reset`` input once more.
* The stream valid and ready outputs at the top are forced low by the
  synchronized reset itself, so they fall at the edge where it asserts.
* A clock gate's enable includes its domain's reset, so gated banks see the
  reset edge too.
* A reset of one domain leaves the other domain's state untouched, and no
  port accepts a transfer while the logic behind it is in reset. A lane holds
  ``ingress_ready`` low and the top holds ``egress_ready`` low during the core
  reset.
* The residual macros are not cleared.

The minimum lengths in the contract follow from the paths that each reset
must clear. For ``rst_n`` the 8 ``clk`` cycles are spent as follows.

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` cycles
   * - synchronizer, with one more edge when ``rst_n`` falls inside the setup
       window of the first
     - 3
   * - column reset register and lane reset register
     - 2
   * - one reset edge at each flop, gated banks included
     - 1
   * - one ``clk_ctl`` edge to sample the core-in-reset status, so that a drain
       command in flight completes with SLVERR
     - 2
   * - total
     - 8

For ``s_axil_aresetn`` two ``clk_ctl`` cycles are enough. The first edge
clears the CSR flops and the AXI4-Lite valid outputs. In the second, the
core's answer to a drain request that the reset cut short returns low, so the
first access after the reset cannot see it. A drain command that
the core had already registered goes ahead.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - ``clk`` 943 ps, ``clk_ctl`` 1,886 ps
   * - ``shift``
     - 1
     - both at 5 ns (200 MHz)

Both modes are timed at SS 0.63 V 100 C for setup and at SS and FF for hold.

Scan is full. Flops are replaced by scan flops after the floorplan and
stitched by location after the first global placement. Each lane has four
chains, and the top keeps separate chains for each clock domain so that no
chain crosses between clocks. ``scan_en`` gets a buffer tree and is
also the test enable of each ``gce_clock_gate``.

.. list-table::
   :header-rows: 1

   * - top chain
     - contents
   * - 0 to 3
     - lane chains 0 to 3 in series, lane 0 first
   * - 4 to 6
     - the top's ``clk`` flops
   * - 7
     - the top's ``clk_ctl`` flops

The chains are balanced within each level. With a planned 2,500 flops a lane,
a lane chain holds about 625 flops and top chains 0 to 3 about 5,000 each.
Chains 4 to 6 share the top's planned 15,000 ``clk`` flops and come to about
the same length.

Threshold voltages
==================

.. list-table::
   :header-rows: 1

   * - cells
     - Vt
   * - flops and clock buffers
     - LVT
   * - logic
     - LVT and RVT, SLVT where timing repair needs it

SLVT cells must stay at or below 25% of the cells at each level, for the
card's leakage budget. Synthesis maps to LVT and RVT only, so that SLVT enters
only on the paths that need it.

Floorplan
=========

Lane outline
------------

The lane is a 2:1 rectangle with all its ports on its south long edge. Its core
is sized for 53% utilization, counted as standard cells plus macros over the
core area. With A the synthesized cell area in um2,

::

    core area = (A + 3,090) / 0.53
    width     = sqrt(2 x core area),   height = width / 2

The planned A of 3,000 um2 gives 11,490 um2, or 152 x 76 um. The first
synthesis gives the real A, and the outline follows from it.

The five macros stand in one row along the north edge. Their pins are on one
short side, so the residual macros are placed in two mirrored pairs whose pin
edges face each other across a shared channel, with the chunk buffer between
the pairs. Each residual macro has 139 signal pins on M4 along its 42 um edge.
The macros block M1 to M4 only, so the wires can climb to M5 in the channel
and run south over the macros on M5 and M6. A 6 um channel per pair and 4 um
on each side of the chunk buffer are then enough, and the row is
4 x 16.72 + 8.36 + 2 x 6 + 2 x 4 = 95 um wide, centred on the 152 um edge.
That leaves a band of 76 - 42 = 34 um under the macros.

The adders, the residual read-modify-write and the chunk-buffer logic sit in
the band under the macros. The histogram banks and their readout sit in the
middle. The band along the pin edge, about 5 um deep, holds only the port
registers, because that edge carries every bus and is where congestion shows
first.

The lane has 180 ports. ``clk`` and ``reset`` sit at the middle of the pin
edge, and the other 178 follow the order of *bannu-gce interface* (Lane ports)
on M5 at an even pitch, about 0.8 um, from west to east. Signals use M1 to M6.
The power grid is M1 and M2 rails with M5 and M6 straps, and the M6 straps are
the lane's supply pins.

Die and spine
-------------

The top places the lanes in two rows of four on either side of a horizontal
spine. The upper row is placed as drawn and the lower row is flipped about the
x axis, so each pin edge faces the spine and the pin order along x is the
same in all eight. Column c holds ``u_lane(2c)`` in the upper row and
``u_lane(2c+1)`` in the lower row, which follows the bit order of the ingress
bus. Plain channels between lanes in a row are 12 um, the most that the
requirements allow.

The spine holds the top logic: the CSR block at the west end, ingress
distribution and relays along its length, the merge and threshold scan at the
centre, and the record queue and packer between the centre and the egress
pins. Both streams sit on the south edge in the NIC fabric's order, ingress on
the west half and egress on the east half, each bus in ascending bit order
from west to east. They reach the spine over the lower row on M7. AXI4-Lite,
``clk_ctl``, both resets and the scan ports enter on the west edge. The top
routes up to M7.

The spine's height comes from two demands. About 620 signals cross its centre
towards the merge and the packer: the four western lanes' histograms (264) and
entries (193), the four eastern lanes' ingress (140), and thresholds, ready
levels, status, reset and scan (about 26). Giving the buses half the tracks of
M4 (0.048 um pitch) and M6 (0.064 um pitch), 18 tracks per um, they need
34 um. The top's cells need height as well. We add the two rather
than overlap them, because the record queue and the packer, which hold most of
the top's cells, sit where the crossing is largest and fill M2 to M4 with
their own wiring.

::

    spine height = 620 / 18 + A_top / (0.5 x 644)

The top is planned at about 15,000 flops and 13,000 other cells, about
6,900 um2 as an estimate, which gives 34.4 + 21.4, or about 56 um. With a 3 um
margin to the die edge,

::

    die width  = 4 x 152 + 3 x 12 + 2 x 3 = 650 um
    die height = 2 x 76 + 56 + 2 x 3     = 214 um

The top's grid adds M7 straps over the lanes, which meet the lanes' M6 supply
pins, and an M8 and M9 mesh above.

Sizes set by the first synthesis
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - set by
   * - ``HIST_BINS``
     - 64
     - first lane synthesis, nearest to 24,000 cells
   * - lane cells
     - 24,000
     - first lane synthesis
   * - lane cell area A
     - 3,000 um2
     - first lane synthesis
   * - lane outline
     - 152 x 76 um
     - formula above, from A
   * - record queue depth
     - 412 records
     - ready loop R confirmed by the RTL
   * - top cells
     - 28,000
     - first top synthesis
   * - die
     - 650 x 214 um
     - formulas above, from the lane outline and the top's area

Lane port budgets
=================

Every lane port is registered inside the lane, so one budget holds in all
eight placements. The lane gets a fixed share of the 943 ps period on each
side of its port registers, and the top gets the rest. Both count from the
mean clock arrival at the port registers, and the 30 ps setup uncertainty is
taken once.

.. list-table::
   :header-rows: 1

   * - path
     - top's share
     - lane's share
   * - top register to lane input register
     - 600 ps, launch to lane pin (input delay)
     - 313 ps, lane pin to register, setup included
   * - lane output register to top register
     - 600 ps, lane pin to capture, setup included (output delay)
     - 313 ps, clock to lane pin
   * - hold, both directions
     - 0 ps minimum delay
     - 0 ps minimum delay

The split follows from the wire on each side. Inside the lane a port register
is a few um from its pin behind one buffer, which leaves most of its 313 ps
spare. The top's side runs from a relay register in the spine to a lane pin up
to about 100 um away. The flow confirms the split from the placed lane and the
routed top, and the flat timing of both levels with extracted parasitics is
the final word. The timing of the top-level ports is given in
*bannu-gce interface* (Timing at the ports).

Power and IR drop
=================

Static IR drop may be 3% per rail in all. Because the drops of the two levels
add, we split it.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
     - measured from
   * - lane
     - 1%
     - 6.3 mV
     - its M6 supply pins down
   * - top
     - 2%
     - 12.6 mV
     - its M9 feed points down to the lane pins

The top's feed points are on its M9 straps on a 50 um grid, which stands for
the NIC's upper grid, and the integration notes say so. Each fakeram_256x64
counts 4 mW and each fakeregfile_128x64 3 mW, so the macros of one lane draw
4 x 4 + 3 = 19 mW, about 30 mA at 0.63 V, and those of the engine 152 mW. The
logic's share comes from the power of the workload run.

Estimates
=========

The SRAM macros have abstract, typical-only timing and power views, and
sign-off derates them by 10%. Their read and setup times, the first-pass and
second-pass paths through them, their power and the IR drop that follows are
therefore estimates, and the reports that rest on them say so. The
planned cell counts, areas and the top's cell estimate above hold until the
first synthesis replaces them.
