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
its functional ports are registered inside it, next to the pin edge.

First pass
----------

The first pass takes one beat slice a cycle. Cycle 0 below is the cycle in
which the beat is on the lane's ingress port, and each later cycle is counted
at the clock edge that loads the named register.

.. list-table:: First pass
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - input register (``in_data``, ``in_first``, ``in_bin_base``), residual
       read issued to macro c mod 4
   * - 2
     - residual pair at the macro output
   * - 3
     - residual read data register, gradients delayed to match
   * - 4 to 6
     - FP32 add in three stages: order by magnitude, align and add, normalize
       and round
   * - 7
     - bin index register, sum pair written to the chunk buffer
   * - 8
     - histogram count in the chunk's bank, readout started after the last
       beat
   * - 9 to 8 + ``B``/8
     - histogram output register, one slice of eight bins a cycle, highest
       slice first

At 96 bins the last slice leaves the lane at cycle 20.

Second pass
-----------

The second pass reads one chunk-buffer row a cycle while the chunk's
threshold is held and the registered ``egress_ready`` is high. Cycle u is the
cycle in which the row's read is issued.

.. list-table:: Second pass
   :header-rows: 1

   * - cycle
     - step
   * - u
     - chunk-buffer read issued
   * - u + 1
     - sum pair at the macro output
   * - u + 2
     - read data register
   * - u + 3
     - bin index and the first BF16 rounding stage registered
   * - u + 4
     - compare with the chunk's threshold, egress registers and residual
       write register loaded
   * - u + 5
     - new residual pair written to macro c mod 4

``EGRESS_LATENCY`` = 4 in ``gce_pkg`` is this distance from the
``egress_ready`` input register to the egress registers.

Rules
-----

* The second pass reads at most one row per cycle, and only while
  ``egress_ready`` is high. A second pass that falls behind therefore stays
  behind, which the egress queue sizing takes into account.
* The lane counts only the sums that it may send, so the merged total above
  the threshold equals the number of entries that follow.
* The histogram banks alternate by chunk parity. One counts the current chunk
  while the other is read out in ``B``/8 slices and cleared as it is read.
  The readout takes 12 cycles at 96 bins, well inside the 64 beats of the
  next first pass. Each slice of each bank has its own clock gate, open for a
  count in the slice, for its readout and during reset.
* The lane keeps two threshold registers, selected by chunk parity. A third is
  not needed, because the threshold of chunk n+2 can arrive only after its
  first pass has ended, and that pass cannot end before chunk n's second pass
  has read its last row.
* The lane keeps the bin base in four copies, selected by chunk number mod 4
  (see *Configuration capture*).
* The histogram spare bit is driven by a kept register whose input is tied
  low, so its path through the top is timed from the start.

Histogram bins and the lane's size
----------------------------------

``HIST_BINS`` may take any value from 48 to 96 in steps of 8 without changing
the throughput, and it adds ``B``/8 cycles to the histogram loop. It was to be
set at the first synthesis to bring the lane nearest to the estimate of
24,000 cells. The lane synthesized to about 8,500 cells at 48 bins and 9,700
at 64 (recorded with the lane RTL, commit c722ec5), and to 11,297 standard
cells with 2,665 registers and 1,668.7 um2 at 96 (``build/lane/REPORT.txt``).
No bin count reaches the estimate, so we took 96, the nearest, and froze it
in ``gce_pkg``. We added no logic to make up the difference. The lane's
sign-off settings take 24,000 cells as the plan figure, about twice what was
built, so its size bar is 1.5 x 24,000 = 36,000 cells.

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
     - ``gce_reset_sync`` on ``rst_n`` (two synchronizing flops and the core
       reset register), whose output is the ``reset`` of all eight lanes
   * - ingress
     - s_axis port register and skid buffer, beat and chunk counters,
       framing checks, fill regrouping, per-chunk ``TOP_K`` and index base,
       dispatch register
   * - spine relays
     - one register stage at the centre and one at each lane column, in each
       direction
   * - histogram merge
     - column sums of two lanes, bin sums over the four columns, suffix sums,
       scan against ``k'``
   * - header queue
     - storage for 10 chunk results in arrival order, the send register and
       the threshold register
   * - compaction and record queue
     - up to sixteen entries a row, placed in index order, stored as 26-bit
       records (BF16 value and 10-bit offset) in 16 banks of 26 rows
   * - egress packer
     - header beats, entry beats of five, drain beats, m_axis output stage
   * - control
     - drain sequence, entries still due, the ``egress_ready`` rule

Column c of the spine serves ``u_lane(c)`` above the spine and
``u_lane(c+4)`` below it. The top forms the indices itself. A lane sends only
a 7-bit position, which the top widens to the 10-bit offset (16 x beat +
2 x lane + j) when it writes the record, and the packer adds the index base
from the header queue when it builds the beat.

Size of the top
---------------

The top's own logic synthesizes to 34,710 standard cells with 16,874
registers (the synthesis of the frozen RTL in *Top: first route*, the eight
lane instances left out). The plan put it at about 21,000 cells. The top's
sign-off settings take 70,000 cells as the plan figure, about twice what was
built, so its size bar is 1.5 x 70,000 = 105,000 cells. The record queue makes
the difference. The burst case needs a depth of
412 records of 26 bits (see *Egress record queue*), and no SRAM macro is
available at the top, so the queue is built from 416 x 26 = 10,816 flops with
one clock gate per record, plus a read register of one record per bank. Its
flops and gates alone are 11,681 of the top's cells and 11,264 of its
registers, and its row and bank selection adds a large share of the logic.

Size of the engine
------------------

The requirements estimate the engine at about 204,000 cells and 40 SRAM
macros, from about 24,000 cells a lane and 12,000 at the top. As built it
has about 125,000 cells (8 x 11,297 in the lanes and 34,710 of the top's own
logic, both from synthesis) and the 40 macros. The two estimates miss in
opposite directions. The lanes are about 101,600 cells smaller in total,
because the histogram at its largest accepted size of 96 bins is the only
sizing parameter and no bin count reaches 24,000 cells (see *Histogram bins
and the lane's size*). The top is about 22,700 cells larger, because the
egress record queue is built from flops (see *Size of the top*). Neither
figure was padded or cut to meet an estimate.

The requirements also put the lane at some 350 ports. It has 180 (see
*Lane outline*), because the top forms each entry's 32-bit index from the lane's
7-bit position and the chunk's index base, so no index bus crosses the
lane's edge.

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
number. The five macros take 3,089.9 um2 by their LEF outlines, which is what
the core must hold, and 3,027.1 um2 by their Liberty area.

Residual macros
---------------

In a cycle the residual macros see at most one read, by the first pass of the
current chunk, and one write, by the second pass of an older chunk. The two are
never in the same macro. The first pass of chunk n+1 or n+2 uses macro
(n+1) mod 4 or (n+2) mod 4, while the write-back of chunk n uses n mod 4, and a
tile's 16 chunks keep the same sequence because 16 is a multiple of 4. A
single port per macro is therefore enough, and the lane asserts it.

The residual macro has no write mask. A fill delivers one FP32 a cycle, so the
lane keeps the first residual of a row and writes the pair with the second. A
drain reads a row in each of two cycles and sends one half of it each time.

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
macro, and its simulation model reads X in such a cycle, so a collision shows
up as a data mismatch.

At full rate three chunks can be live at once. With a loop of L cycles,
chunk n's last beat at cycle 0 gives its second pass rows 0 to 63 in cycles L
to L + 63. Chunk n+1 fills the other half in cycles 1 to 64 and gets its
threshold at cycle 64 + L, and chunk n+2 starts writing row 0 at cycle 65.
Between cycles 65 and L + 63, chunk n is in its second pass, chunk n+1 waits
for its threshold and chunk n+2 is in its first pass. In that steady state the
ring holds 64 + L rows. With the loop of 31 cycles below that is 95 rows, and
33 are free.

Histogram loop
==============

The loop runs from a chunk's last gradient beat at a lane's input to its
threshold at every lane's input, and the requirements allow at most 40 cycles
for it without contention. The lane's share is given under *First pass*. The
top's share follows the slices through the spine.

.. list-table:: Histogram loop at 96 bins
   :header-rows: 1

   * - cycle
     - step
   * - 1 to 8
     - lane, from the input register to the count of the last beat
   * - 9 to 20
     - lane, readout of 12 slices through its output register
   * - 21
     - column relay, after which the column's two lanes are added bin by bin
   * - 22
     - centre relay
   * - 23
     - bin sums over the four columns
   * - 24
     - suffix sums within the slice, first two adder levels
   * - 25
     - suffix sums, last level
   * - 26
     - scan against what is still needed to reach ``k'``, result registered
   * - 27
     - result written to the header queue
   * - 28
     - send register, which also registers the entry count for the
       ``egress_ready`` rule
   * - 29
     - threshold register
   * - 30
     - centre relay towards the lanes
   * - 31
     - column relay, threshold at every lane's port

The loop is therefore 19 + ``B``/8 cycles, 31 at 96 bins, and leaves 9
cycles of margin. The send register holds the threshold back one cycle, so
that the ``egress_ready`` level that leaves with a threshold already counts
that chunk's entries as due. The lane's own threshold register follows at
cycle 32. The ``histogram-loop`` check measures the loop in an RTL simulation
and fails above 40 cycles. On this RTL it measures 31 cycles
(``build/checks/figures.txt``), up from 29 before the suffix sums were split
into two stages and the send register was added (*Top: first placements*).

A lane's bin count reaches at most 128 and fits 8 bits, a column's sum fits 9
bits, and the merged count reaches at most 1,024 and fits 11 bits.

Flow control
============

Each handshake between a lane and the top is registered at both ends, so
readiness travels as a registered level. The receiving side must keep room
for everything that can still arrive after it lowers its ready.

Ingress
-------

A lane counts a row as taken from the cycle its beat enters the input
register until the second pass reads it, and it lowers ``ingress_ready``
while more than 128 - ``INGRESS_SLACK`` - 2 = 118 rows are taken. The two
extra rows cover the beats on the lane's port and in its input register in
the cycle that the level falls. The beats that the top can still send are
these.

.. list-table::
   :header-rows: 1

   * - where, when the lane's ready register falls
     - beats
   * - column relay and centre relay towards the lane, dispatch register
     - 3
   * - dispatched while the low level passes the column and centre relays
       back to the ingress
     - 2
   * - total
     - 5

``INGRESS_SLACK`` = 8 covers the 5 with 3 to spare. If the RTL adds a relay
stage on this path, the total grows by two.

The top's s_axis port has its own port register and a skid buffer in front
of the dispatch register. ``s_axis_tready`` is set from registered state
only, so the buffer keeps room for the beat in the port register and one more
taken at the next edge. The j = 1 cycle of the last fill pair holds the
dispatch register while the first gradient beat arrives, so a fill runs with
one more beat held back than gradients do. The buffer has four entries and
keeps one of them free while its newest beat is a fill beat.

Egress record queue
-------------------

The record queue is sized so that the worst burst at 25% density passes
without lowering ``egress_ready``. A lowered ready stalls the second pass, and
because the second pass runs no faster than the first, the lag is not
recovered. The free rows of the chunk buffer absorb one such stall, but the
next burst finds them used, and ingress then falls below 16 elements a cycle.
We therefore give the chunk buffer's slack no credit.

In the worst burst, two adjacent chunks carry 256 entries each and all 512
sit in 32 consecutive rows, the last 16 rows of chunk n and the first 16 of
chunk n+1. Rows reach the queue at 16 entries a cycle while the packer sends
one beat a cycle of five entries or a header. We let both chunks' header
beats fall inside the burst, which is pessimistic by at most 10 entries.
After t rows (t of at least 2) the queue holds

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

The ready loop of the RTL is 10 rows: the centre and column relays towards the
lane (2), the lane's ``egress_ready`` register (1), its second pass up to the
egress registers (``EGRESS_LATENCY`` = 4), the column and centre relays back
(2) and the bank write (1). The queue therefore needs 412 records, and it has
26 rows of 16 banks, 416 records, because a row of up to sixteen records is
written in one cycle with one write per bank. Each cycle that the packer
needs between a record's write and its first chance to send it adds 5
records, so the queue has room for none.

For example, at t = 22 the queue holds 11 x 22 + 10 = 252 records and keeps
room for min(160, 512 - 352) = 160 more, which is the peak of 412.

During a drain the residuals pass through the same banks. Each lane cycle
fills one row with the eight lanes' FP32 values, and two rows make a pair of
drain beats.

Header queue
------------

At each threshold the merge writes one result into the header storage: the
index base, the threshold, the entry count and the flag (the OR of the lanes'
spare bits over the chunk). The packer reads a result when it sends that
chunk's header, takes the chunk sequence number from its own count, and uses
the entry count to know where the chunk's records end.

A result's threshold goes to the lanes only while fewer than 8 headers wait
for the packer. While the queue is full, the top holds the threshold. The
lanes' second pass cannot start, the chunk buffer fills, and the lanes lower
``ingress_ready``, so a long stall on ``m_axis`` reaches ``s_axis`` instead of
overwriting a header. The histogram bus has no ready, so results keep
arriving while thresholds are held. At most two can be held, because a
lane's chunk buffer then holds both chunks and no third first pass can end.
The storage therefore has 8 + 2 = 10 entries.

With ``m_axis_tready`` high the queue holds at most three headers at 25%
density. The record backlog of at most 412 records drains in 83 beats, while a
new threshold arrives every 64 cycles, so the queue fills only under sustained
back-pressure on egress.

Configuration capture
=====================

``TOP_K``, ``BIN_BASE`` and ``TILE_BASE`` apply to a chunk from its first
beat, as *bannu-gce interface* (Registers) requires. Each value is kept only
as long as the chunk needs it.

.. list-table::
   :header-rows: 1

   * - value
     - kept in
     - copies
     - needed until
   * - ``BIN_BASE``
     - each lane, from ``config_bin_base``, which the top sends with every
       dispatched beat and the lane takes with the chunk's first beat
     - 4, by chunk number mod 4
     - last compare of the second pass
   * - ``TOP_K``
     - top, captured when the chunk's first beat is dispatched
     - 2, by chunk parity
     - scan of the chunk's first slice
   * - ``TILE_BASE``
     - top, as the index base (tile base and chunk position), then in the
       header queue
     - 2, by chunk parity
     - header write

The lane needs more copies than the top. As the example under *Chunk buffer*
shows, the first pass of chunk n+2 can run while the second pass of chunk n
is still binning its sums with chunk n's bin base, and n and n+2 have the same
parity. Three copies would do, and four keep the selection to two bits of the
chunk number. At the top a chunk's ``TOP_K`` and index base are consumed when
its result is written, 27 cycles after its last beat reaches the lanes, and
the first beat of chunk n+2 is dispatched at least 64 cycles after the last
beat of chunk n. Two copies are therefore enough there. The copies have no
reset, because each is written at its chunk's first beat before it is read.

Fill and drain
==============

Fill and drain share the streams with the gradients and are kept apart from
them by three ordering rules.

* A fill beat waits at ``s_axis`` until all lanes report ``status_idle``,
  so no second pass of an earlier chunk can overwrite a filled residual.
* A drain waits until every chunk accepted before the command has written
  back its residuals (all lanes idle) and has left ``m_axis`` (header and
  record queues empty, no entries due). The drain beats then follow the last
  chunk on the same stream.
* The write response to the drain command is sent only after the core has
  registered the command, so a read of ``STATUS`` after the response already
  shows ``drain_busy``.

The command crosses from ``clk_ctl`` to ``clk`` as a request level that the
CSR block holds until the core's answer returns. The CSR block completes the
write with SLVERR instead when the core reports that it is in reset, or when
one of the other conditions of *bannu-gce interface* (Drain) holds.

During a drain each lane reads one FP32 a cycle with both ``egress_valid``
bits high, and the top groups eight residuals into a drain beat through the
record queue. During a fill the top splits each fill beat so that each lane
receives one FP32 a cycle. Both run at one beat a cycle, so a tile's fill or
drain takes 2,048 cycles.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - clocks
   * - ``clk``
     - 943 ps, or 800 ps at 1.25 GHz
     - centre of the south edge, between the two streams
     - lanes and all top logic but the CSR block
   * - ``clk_ctl``
     - 1,886 ps, or 1,600 ps at 1.25 GHz
     - west edge
     - CSR block and AXI4-Lite interface

``clk_ctl`` is ``clk`` divided by two in the NIC's clock generator, with
aligned rising edges. The two are synchronous, and each crossing between them
is a plain timed path with no synchronizer. The AXI4-Lite ports and
``s_axil_aresetn`` are timed against ``clk_ctl``.

Clock tree
----------

In the lane the tree is built from LVT buffers on M5 with a skew target of
20 ps and a slew limit of 50 ps. The six macro clock pins are taken off the
net before the tree is built, and each macro gets a leaf buffer beside its
pins, fed from the net above the nearest ungated register leaf. The lane's
sign-off run (``lane_route_5`` in the runs table) measures a mean arrival of
193 ps at SS, 18 ps of skew, 6 ps of skew at the port registers and a largest
clock slew of 30 ps.

A lane's clock pin is the westmost pin of its pin edge, so the top's taps
stand at those x positions in the middle of the spine, one per lane column,
and each feeds the column's upper and lower lane. ``clk`` runs from its pin at
the centre of the south edge up the central channel to a hand-built trunk
that reaches the four taps. The top's own registers hang on one balanced tree
from the port rather than on the taps, because the tree builder does not
balance the gated branches below a hand-built trunk: one tree per tap left
about 145 ps of skew on the record queue's registers in the first route. The
lanes' insertion delay comes from their timing views, and the registers and
the lanes are padded to a common latency. Port budgets count from the mean
clock arrival at the port registers, and the integration notes give that
latency for the released layout (Port budgets) so that the NIC can balance
its side.

``clk_ctl`` drives only the CSR block at the west end of the spine. Its tree
is padded towards ``clk``'s latency at the CSR block, but the two trees share
no buffer. With ``clk_ctl`` at 559 ps at SS in the released layout, 5% early
and late derates leave up to 559 x 0.05 x 2 = 56 ps of skew that no matching
removes, so hold repair covers the rest on the few crossing registers.

Resets
------

The behaviour of each reset, alone and together, is defined in
*bannu-gce interface* (Clocks and resets). The design meets it with these
rules.

* Every flop resets synchronously, because no ASAP7 scan flop has an
  asynchronous reset.
* ``rst_n`` is synchronized to ``clk`` in ``gce_reset_sync`` by two flops,
  followed by the core reset register. Its output is the ``reset`` input of
  every lane, and each lane registers it once more.
* ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the second
  synchronizer flop, which falls one edge before the core reset register, so
  both are low two edges after ``rst_n`` falls, or three when it falls inside
  the setup window of the first flop (*bannu-gce interface*, Core reset).
* A clock gate's enable includes its domain's reset where the flops behind it
  carry one, so gated banks see the reset edge too. Storage without a reset
  (skid buffer, header and record entries) is gated by its writes alone.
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
       window of the first flop
     - 3
   * - core reset register and lane reset register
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
     - ``clk`` 943 ps, ``clk_ctl`` 1,886 ps (800 and 1,600 ps at 1.25 GHz)
   * - ``shift``
     - 1
     - both at 5 ns (200 MHz)

Both modes are timed at SS 0.63 V 100 C for setup and at SS and FF for hold.

Scan is full. Flops are replaced by scan flops after the floorplan and
stitched by location after global placement. Each lane has four chains, and
the top keeps separate chains for each clock domain so that no chain crosses
between clocks. Once the top's clock tree is built, each of its own chains is
stitched again with the same flops, one clock branch at a time (branches in
the order of the band, the flops of a branch in the direction of travel).
Stitched by location alone, neighbours in a chain sat on different branches,
mostly behind different clock gates, and hold repair put about 12,500 buffers
on scan inputs. Stitched by branch, the top needs about 3,400 hold buffers in
all. ``scan_en`` gets a buffer tree and is also the test enable of
each ``gce_clock_gate``. A buffer sits between each chain's last flop and its
``scan_out`` port, because that flop also drives logic.

.. list-table:: Chains as stitched
   :header-rows: 1

   * - chain
     - contents
     - flops
   * - lane 0 to 3
     - the lane's 2,665 flops by location
     - 666, 666, 666, 667
   * - top 0 to 3
     - lane chains 0 to 3 in series, ``u_lane0`` to ``u_lane3`` and then
       ``u_lane7`` to ``u_lane4``
     - 5,328, 5,328, 5,328, 5,336
   * - top 4 to 6
     - the top's ``clk`` flops
     - 5,585, 5,585, 5,585
   * - top 7
     - the top's ``clk_ctl`` flops
     - 119

The flop counts are those of the stitch logs (``build/lane/6_scan_stitch.log``
and ``build/top/6_scan_stitch.log``), and the top chains 0 to 3 are eight lane
chains each. The ``scan-shift`` checks shift a random pattern through every
chain of the stitched netlists and passed at both levels
(``build/checks/figures.txt``). They also count every flop of the netlist and
fail on one that is on no chain. The only flops left off the chains are the
eight spare flops of each lane (D tied low, output open), which the check
lists and accepts only while they drive nothing. After the late change lane
chain 3 holds 669 flops with the two flag flops, and top chain 3 holds 5,352.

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
only where timing repair needs it. At 943 ps the lane closed without any.
Closing at 800 ps, every session that repairs, times or changes a netlist
loads the SLVT libraries too (*Speed grade 1.25 GHz*, Levers), and the final
netlists of the layout built at cccd79b hold these shares of their cells,
fillers, taps and decaps aside (the ``slvt-share`` checks give the SLVT
column):

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - LVT
     - RVT
     - SLVT
   * - lane
     - 14,988
     - 26.1%
     - 69.6%
     - 4.37%
   * - lane after the late change
     - 15,154
     - 26.9%
     - 68.8%
     - 4.32%
   * - top, its own cells
     - 53,709
     - 46.4%
     - 43.4%
     - 10.25%

The late change's repair may use LVT only, so the change cannot raise the
lane's SLVT share.

Floorplan
=========

Lane outline
------------

The lane is a 2:1 rectangle with all its ports on its south long edge. Its
core is sized for 53% utilization, counted as standard cells plus macro
outlines over the core area. Four empty rows along the south edge (1.08 um)
keep the grid's M5 straps clear of the M5 pins and are not part of the core.
With A the synthesized cell area and M the macros' 3,089.9 um2,

::

    core area = (A + M) / 0.53
    width     = 2 x die height

The flow takes the smallest whole number of rows whose core reaches that
area. With A = 1,668.7 um2 the core must hold 4,758.6 um2, which needs
8,978 um2. The die comes out at 135.54 x 67.77 um (251 rows of 0.27 um), the
core at 135.54 x 66.69 um, and the utilization at 52.64%
(``build/lane/REPORT.txt``, and the ``lane-utilization`` check). After
placement, repair, the clock tree and the spare cells, the routed lane holds
2,149.5 um2 of cells and the sign-off run reports 58.4% utilization.

The five macros stand in one row along the north edge. Their pins are on one
short side, so the residual macros are placed in two mirrored pairs whose pin
edges face each other across a shared channel. The chunk buffer stands back
to back with the west pair, 4 um from it, with its pins facing a channel of
its own. The three channels share what the macros leave of the width, 18.74
um each, with 18.82 um in the east pair after rounding to the site. A macro
row 42 um deep leaves about 24.6 um between the pin band and the macros.

The adders, the residual read-modify-write and the chunk-buffer logic sit in
the band under the macros. The histogram banks and their readout sit in the
middle. A band of 2.16 um above the pin band holds only the port registers,
because the pin edge carries every bus and is where congestion shows first.
In the routed lane the tightest gcells lie over the south edge of residual
macro 2, not at the pin edge (*Lane: first route*).

The lane has 180 ports, on M5 at a pitch of 0.72 um from x = 3.324 um to
132.204 um, in the order of *bannu-gce interface* (Lane ports) from west to
east, each bus from bit 0. ``clk`` and ``reset`` are the two westmost pins.
Signals use M2 to M6. The power grid is M1 and M2 rails with M5 and M6 straps
at a pitch of 5.4 um, and the M6 straps are the lane's supply pins.

Die and spine
-------------

The top places the lanes in two rows of four on either side of a horizontal
spine. The upper row is placed as drawn and the lower row is mirrored about
the x axis, so each pin edge faces the spine and the pin order along x is the
same in all eight. Column c holds ``u_lane(c)`` in the upper row and
``u_lane(c+4)`` in the lower row, as the spine's relays are built. Lane
corners sit on a 1.728 um grid in x, the least common multiple of the site
and of the M3, M5 and M7 pitches, so each lane's tracks line up with the
top's. The largest lane pitch on that grid within a 12 um channel is
85 x 1.728 = 146.88 um, which leaves channels of 11.34 um. The channels are
kept free of cells.

The spine holds the top logic: the CSR block at the west end, ingress
distribution and relays along its length, the merge and threshold scan at the
centre, and the record queue and packer between the centre and the egress
pins. Both streams sit on the south edge on M7 in the NIC fabric's order,
ingress west of ``clk`` and egress east of it, each bus in ascending bit order
from west to east. They reach the spine over the lower row on M7. AXI4-Lite,
``clk_ctl``, both resets and the scan ports enter on the west edge on M6,
within the spine. The top routes M2 to M7.

The spine's height comes from two demands. About 650 signals pass its centre
towards the merge and the packer (four lanes' ingress, histogram and egress
buses, and the control levels). At half the tracks of M4 and M6 they need
about 36 um. The top's cells need the rest, and we give the spine 57 um,
which becomes 57.24 um on whole rows. With 3.456 um and 3.24 um of margin to
the die edge on the site and row grids,

::

    die width  = 2 x 3.456 + 4 x 135.54 + 3 x 11.34 = 583.092 um
    die height = 2 x 3.24 + 2 x 67.77 + 57.24      = 199.260 um

The core is 576.18 x 192.78 um (``build/top/1_floorplan.log``). The top's
cells take 7,077 um2 in the synthesis of the frozen RTL, about a fifth of the
spine's 32,980 um2.

The top's grid has M5 straps in the spine at half the lane's pitch (2.7 um),
because a first estimate put most of the static drop in the spine's rails,
M6 straps at 5.4 um, M7 strap pairs at a pitch of 5.44 um over everything, which meet the lanes'
M6 supply pins, and an M8 and M9 mesh with a 2 um strap of each net every
6.25 um. Stream pins on the south edge avoid the tracks under the M7 straps.

Sizes set by the first synthesis
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - as built
     - source
   * - ``HIST_BINS``
     - 64
     - 96
     - first lane synthesis
   * - lane cells
     - 24,000
     - 11,297
     - ``build/lane/REPORT.txt``
   * - lane cell area A
     - 3,000 um2
     - 1,668.7 um2
     - ``build/lane/REPORT.txt``
   * - lane outline
     - 152 x 76 um
     - 135.54 x 67.77 um
     - lane floorplan
   * - record queue depth
     - 412 records
     - 416 records
     - ``gce_top_record_queue``
   * - top cells
     - 21,000
     - 34,710
     - synthesis of the frozen RTL
   * - die
     - 650 x 214 um
     - 583.092 x 199.260 um
     - top floorplan

Lane port budgets
=================

Every functional lane port is registered inside the lane, so one budget holds
in all eight placements. The period is split at the lane pin: 60% for the
top's side and 40% for the lane's, which is 565.8 and 377.2 ps at 943 ps and
480 and 320 ps at 800 ps. Both count from the mean clock arrival at the port
registers, and the 30 ps setup uncertainty is taken once. The lane's
functional SDC states the split as shares of the period, and the sign-off
configurations hold it the same way.

.. list-table::
   :header-rows: 1

   * - path
     - top's share
     - lane's share
   * - top register to lane input register
     - 60%, launch to lane pin (input delay)
     - 40%, lane pin to register, setup included
   * - lane output register to top register
     - 60%, lane pin to capture, setup included (output delay)
     - 40%, clock to lane pin
   * - hold, both directions
     - 0 ps minimum delay
     - 0 ps minimum delay

The split follows from the wire on each side. Inside the lane a port register
sits in the band next to its pin, while the top's side runs from a relay
register in the spine to a lane pin up to about 100 um away. The lane's
sign-off run met its share at every corner. The flat timing of both levels
with extracted parasitics is the final word. The ``flat-timing`` check on the
routed top of 46fe63f passes, with 22.8 ps of setup at SS in functional mode
and 2.5 ps of hold in shift mode at worst. The timing of the top-level ports
is given in *bannu-gce interface* (Timing at the ports).

Power and IR drop
=================

Static IR drop may be 3% per rail in all. Because the drops of the two levels
add, we split it. At 1.25 GHz the macros' clock-pin energy raises the lane's
power by about a tenth, so that grade gives the lane a larger share.

.. list-table::
   :header-rows: 1

   * - level
     - share at 1.06 GHz
     - share at 1.25 GHz
     - measured from
   * - lane
     - 1% (7.0 mV at 0.7 V)
     - 1.2% (8.4 mV)
     - its M6 supply pins down
   * - top
     - 2% (14.0 mV)
     - 1.8% (12.6 mV)
     - its M9 feed points down to the lane pins

The drop is analysed at the typical corner (0.7 V), where the sign-off
command reads it.

The top's feed points are on its M9 straps on a 50 um grid, which stands for
the NIC's upper grid, and the integration notes say so. Each fakeram_256x64
counts 4 mW and each fakeregfile_128x64 3 mW in the IR analysis, so the macros
of one lane count 4 x 4 + 3 = 19 mW.

The whole sign-off runs of the layouts built at cccd79b give these figures
(``runs/signoff.csv``); the top's power counts each lane with the power of
its own run at the same grade.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 943 ps
     - lane, 800 ps
     - top, 943 ps
     - top, 800 ps
   * - workload power
     - 40.66 mW, 36.81 mW in the macros
     - 44.41 mW, 39.87 mW in the macros
     - 346.4 mW, 325.2 mW in the lanes
     - 380.2 mW, 355.3 mW in the lanes
   * - drop on VDD
     - 6.11 mV, 0.87%
     - 6.82 mV, 0.97%
     - 7.39 mV, 1.06%
     - 8.08 mV, 1.15%
   * - drop on VSS
     - 6.46 mV, 0.92%
     - 7.21 mV, 1.03%
     - 8.04 mV, 1.15%
     - 8.78 mV, 1.25%

Summed over both levels the worst rail is VSS: 2.07% of the 3% at 943 ps and
2.28% at 800 ps. The lane's drop at 943 ps leaves little of its 1%.

Estimates
=========

The SRAM macros have abstract, typical-only timing and power views, and
sign-off derates them by 10%. Their read and setup times, the first-pass and
second-pass paths through them, the lane's power and the IR drop that follows
are therefore estimates. That includes the lane's setup slack, whose worst
path starts at the residual read data register, and its 40.7 mW and 0.92%
(44.4 mW and 1.03% at 1.25 GHz).

RTL freeze
==========

The RTL was frozen at commit 7d427a3, after the top's placement called for
its last change (the re-pipelined s_axis input, record queue read and merge).
From then on an RTL change needs a reason from a report, a review or a failing
test, and the late change to the lane is made as an ECO on the frozen
database. The frozen outlines are these.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - ``gce_lane``
     - 135.54 x 67.77
     - 9,185.5
     - 135.54 x 66.69
     - 9,039.2
   * - ``gce_top``
     - 583.092 x 199.260
     - 116,186.9
     - 576.180 x 192.780
     - 111,076.0

The sign-off limits hold both die areas as goals (lane at most 9,186 um2, top
at most 116,187 um2), so a later layout of either level, the late change
included, keeps the frozen outline.

Late change
===========

After the frozen design was signed off, the lane took one late change: a
non-finite sum (from an overflowed loss scale) is never sent, leaves a
residual of +0 and raises a flag of its chunk that reaches header bit
``[80]`` through the histogram's spare bit (*bannu-gce interface*,
Non-finite sums after the late change). The top already ORs the lanes' spare
bits into that header bit, so the top's RTL and layout do not change.

The change is an RTL patch in ``eco/``, which ``make eco`` applies to a copy
of the sources together with the matching test patch, and a script on the
frozen lane database in ``flow/eco/``. The RTL copy is synthesized only so
that sign-off can prove the changed layout equal to it.

The patched RTL changes four places in the lane.

.. list-table::
   :header-rows: 1

   * - place
     - change
   * - ``count_bin``, first pass
     - all ones for a non-finite sum, which no bin matches, so the histogram
       does not count it
   * - ``send``, second pass
     - also requires a finite sum
   * - ``new_residual``, second pass
     - +0 for a non-finite sum
   * - ``u_histogram``
     - a flag for each bank, set by a counted non-finite sum and cleared with
       the bank's last slice, drives ``histogram_spare`` during the readout

The script (``flow/eco/1_logic.tcl``) adds the same logic as gates beside the
registers that it feeds. The first pass reads the sum's exponent where it
enters the chunk buffer macro and ORs its all-ones detection into the seven
``count_bin`` inputs of each element. The second pass reads the exponent from
the inverted outputs of the ``pass_sum_3`` registers, clears the
``egress_valid`` input unless the lane is draining, and ANDs each of the 64
``write_data`` inputs with a finite flag (four copies of it for each element,
eight loads each). Two new scan flops hold the banks' flags. Like every
other register of the lane they are on a scan chain: the script puts each one
into the chain link that its place lengthens least, which is the link into
``u_histogram.histogram_spare`` beside them, so that chain grows by two flops
and the scan ports and the number of chains stay as frozen. The second script
(``flow/eco/2_route.tcl``) locks every cell of the frozen layout and marks it
untouchable, places the new cells in free space, repairs timing with new
buffers only, strips the wires of every net that gained or lost a pin, and
routes those nets again before the fillers go back.

Both levels pass their whole sign-off runs after the change, and the flat
timing of the top with the changed lanes passes (*Late change: non-finite
sums (ECO)* gives the figures).

Speed grade 1.25 GHz
====================

The same design also runs at 800 ps (1.25 GHz), with ``clk_ctl`` at
1,600 ps, still ``clk`` divided by two with aligned rising edges. At 16
elements a cycle that raises ingress from 17 to 20 G elements a second. One
database per level is closed against 800 ps and signed off at both grades,
so the 943 ps configurations judge the same layout as the 800 ps ones.

.. list-table:: Sign-off configurations
   :header-rows: 1

   * - grade
     - frozen design
     - after the late change
   * - 1.06 GHz, 943 ps
     - ``gce_lane``, ``gce_top``
     - ``gce_lane_eco``, ``gce_top_eco``
   * - 1.25 GHz, 800 ps
     - ``gce_lane_fast``, ``gce_top_fast``
     - ``gce_lane_fast_eco``, ``gce_top_fast_eco``

Everything that is not a period stays as released: the function and the
testbench, the lane outline (135.54 x 67.77 um) with its pin order and
positions, the macro placement, the die (583.092 x 199.260 um) with its
11.34 um channels, the stream and AXI4-Lite pin edges, the port delays of the
neighbours (380 ps ingress, 425 ps egress, 850 ps AXI4-Lite), the 30/8 ps
uncertainty, the 5% derates, the SLVT bar of 25% a level, the histogram loop
bar of 40 cycles and scan shift at 200 MHz.

Periods and budgets
-------------------

The constraints take the periods of both grades from one file
(``constraints/grades.tcl``), which the sign-off configurations and the flow
select by name (``GCE_GRADE``). Every budget that 1.0 gave in ps is now a
share of the period or follows from it, so the grades differ in their periods
alone.

.. list-table::
   :header-rows: 1

   * - budget
     - rule
     - 943 ps
     - 800 ps
   * - register to register, after uncertainty and setup
     - period - 30 ps - setup
     - about 880 ps
     - about 740 ps
   * - lane ports, top's side / lane's side
     - 60% / 40% of the period
     - 565.8 / 377.2 ps
     - 480 / 320 ps
   * - ``s_axis`` input to its port register
     - period - 380 ps - 30 ps - setup
     - about 506 ps
     - about 363 ps
   * - ``m_axis`` port register to output
     - period - 425 ps - 30 ps
     - about 488 ps
     - about 345 ps
   * - scan ports in ``func``
     - 40% of the period
     - 377.2 ps
     - 320 ps
   * - ``rst_n`` to its synchronizer
     - one core period
     - 943 ps
     - 800 ps
   * - AXI4-Lite, inside the block each way
     - ``clk_ctl`` period - 850 ps
     - 1,036 ps
     - 750 ps

In shift mode every clock runs at 5 ns at both grades, and the ``rst_n``
bound is one period of that clock, so the shift constraints are the same at
both grades.

Where the 1.0 layouts stood
---------------------------

The plan read the released 1.0 layouts against 800 ps (placement
parasitics, ``func``, SS) and found these path classes short or close.

.. list-table::
   :header-rows: 1

   * - level
     - path class
     - at 800 ps
   * - lane
     - first-pass adder (``u_add.shift_1`` to ``total_2``) and the second
       pass's adder and compare chains (``pass_stage_chunk`` to
       ``pass_bin_3``), mostly RVT full adders
     - about 100 ps short
   * - top
     - ``m_axis_tready`` into the enable of ``u_packer.u_output_gate``, and
       ``s_axis_tvalid`` into the ingress port gate
     - about -96 ps, and 45 ps worse
   * - top
     - merge (``u_merge.bin_sum``, ``partial``, ``found_suffix``)
     - +19 to +60 ps at 943 ps, short at 800 ps
   * - top
     - record-queue gate enables and the centre relays
     - about +46 ps at 943 ps
   * - top
     - ``u_lane7`` to ``scan_out``, across the die to the west pins
     - short
   * - top
     - ``u_reset_sync`` crossing from ``clk`` to ``clk_ctl``
     - about +122 ps, not a failure

Levers
------

The levers were taken in the plan's order, and each was judged at placement
or global route on the 800 ps constraints.

1. Threshold voltage. 63% of the lane's cells were RVT, and 1.0 loaded no
   SLVT library. Every session that times or changes a netlist now loads
   the SLVT libraries (repair, views, the late change, our own checks), and
   timing repair may swap to LVT or SLVT. Synthesis still maps to LVT and
   RVT only. The ``slvt-share`` checks hold each level under 25% with room
   left for the late change.
2. Sizing and buffering by the flow's repair, on the same floorplans.
3. Scan order. The lanes' part of top chains 0 to 3 now runs through the
   upper row west to east and back through the lower row east to west
   (``u_lane0`` to ``u_lane3``, then ``u_lane7`` to ``u_lane4``), so every
   chain leaves from ``u_lane4``, whose scan pins lie beside the west edge.
   The top's own chains already start and end there.
4. RTL, at the top only. The ``s_axis`` port register (``port_data``,
   ``port_user``, ``port_last``) and the ``m_axis`` output registers now load
   through a hold mux on the free-running clock instead of behind a clock
   gate. The gate's clock arrived about 170 ps ahead of its registers', so
   the enable from the port missed setup at the gate, and neither Vt nor
   sizing can recover a path whose budget is the neighbour's. No merge stage
   was added, so the histogram loop stays at 31 cycles and the record queue
   keeps its depth of 416 records against the 412 it needs.
5. Hold margin at the top's ports. The clock tree and global route stages
   of the top take the minimum input delay of the ``clk`` data inputs 30 ps
   below the constraints' before hold repair. Flat timing refers the port
   budgets to a mean clock arrival that includes the lanes' registers, which
   stand about 53 ps earlier at FF than the top's own, and the first 800 ps
   top missed flat hold by 6.9 ps without the margin.
6. Useful skew was not used at either level.

Results
-------

The figures are those of the whole sign-off runs of the eight
configurations on the layouts built at cccd79b, recorded in
``runs/signoff.csv``, and of the flat timing checks on the same layouts. *Speed grade 1.25 GHz: closing at
800 ps* in ``runs/`` gives the runs that led there.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 943 ps
     - lane, 800 ps
     - top, 943 ps
     - top, 800 ps
   * - setup at SS, ``func``
     - +158.1 ps
     - +41.7 ps
     - +136.1 ps
     - +10.2 ps
   * - hold at SS and FF
     - +29.6 / +12.7 ps
     - +29.6 / +12.7 ps
     - +24.5 / +8.7 ps
     - +24.5 / +8.7 ps
   * - flat timing, ``func`` setup at SS
     -
     -
     - +176.3 ps
     - +33.3 ps
   * - flat timing, hold at SS and FF, both modes
     -
     -
     - +16.5 / +9.2 ps
     - +16.5 / +9.2 ps
   * - workload power
     - 40.66 mW
     - 44.41 mW
     - 346.4 mW
     - 380.2 mW
   * - static IR drop, VDD / VSS
     - 0.87 / 0.92% (limit 1%)
     - 0.97 / 1.03% (limit 1.2%)
     - 1.06 / 1.15% (limit 2%)
     - 1.15 / 1.25% (limit 1.8%)
   * - leakage at TT
     - 0.66 mW
     - 0.66 mW
     - 0.16 mW, its own cells
     - 0.16 mW, its own cells

The lane closed against 800 ps by Vt and sizing alone, with 4.4% SLVT cells
(655 of 14,988) and 26% LVT, and no change to its RTL or floorplan. The
first-pass and second-pass chains that were about 100 ps short now leave
+41.7 ps. The top holds 10.3% SLVT cells (``slvt-share-top``). Leakage does
not depend on the period, so each level has one figure for both grades.

The IR drop of both levels adds up per rail. At 800 ps the lane's worst rail
(VSS, 1.03%) and the top's (1.25%) sum to 2.28% of the 3%, and
at 943 ps 0.92% and 1.15% sum to 2.07%.

The late change at this grade
-----------------------------

The change's 81 endpoints (``count_bin``, ``write_data``, ``egress_valid``,
``histogram_spare``) keep +61.3 ps of setup in the frozen lane at 800 ps, the
worst at ``write_data[29]`` (``make eco-lane`` writes the list to
``build/eco/lane/0_margin.txt``). The change's gates are LVT cells, and its
routing stage fails on negative slack after extraction. On this database it
leaves +29.0 ps of setup and +16.0 ps of hold, and ``gce_lane_fast_eco`` signs
off with +41.8 ps of setup and +12.7 ps of hold at FF. Its 166 added cells are
all LVT. With the changed lanes the top keeps its figures (``gce_top_fast_eco``
+10.2 ps setup and +8.7 ps hold at FF, ``gce_top_eco`` +136.1 ps and +8.7 ps),
and flat timing after the change gives the same setup as before it and
+17.6 ps of hold at SS. The instance list is
written again by ``make eco-record`` (``runs/lane_eco_instances.txt``).

Metal-only change
=================

After release 1.1 the lane took a second change, made in its metal layers
alone on the late change's routed database: header bit ``[80]`` also rises
for a saturating sum (*bannu-gce interface*, Saturating sums after the
metal-only change). Every cell of the late change's lane keeps its master and
place, fillers included, and its pins and outline stay as they are. Only spare
cells take new connections, apart from the two readers of the late change's
set terms, whose input moves to the spare gate that adds the early set (see
Mapping). Only the nets that gain or lose a pin are routed again. The top does
not change at all.

The RTL and test patches sit in ``eco/metal/``. ``make metal`` applies the
late change's two patches and then these two, in that order, to its own copy
of the sources (``build/metal/src``). The late change's build names its own
two patches, so it never takes these up. The copy is synthesized only so that
sign-off can prove the changed layout equal to it.

Detection
---------

A sum is saturating when bits ``[30:24]`` and ``[22:15]`` are all ones. Bit
23 is left out of the detection, in the RTL and in the gates. With bit 23 set
the sum has exponent 255, which the late change already flags a cycle later
(the adder gives 0x7FC00000 as its only NaN). The detection reads the sum where
it enters the chunk buffer, at stage 5 of the first pass, and sets the flag of
bank ``stage_chunk[5][0]`` under ``stage_valid[5]``, one cycle ahead of the
count at stage 6. No stage 6 register holds sum bits 15 to 22, so the set
stays early. That is safe because a bank's readout ends 12 cycles after the
chunk's last beat, while the bank's next chunk reaches stage 5 at least 64
cycles later. The RTL patch asserts that a set and a clear of one bank's flag
never meet (``flag_apart``), and every bench run checks it.

Spare cells
-----------

Each lane holds eight spare clusters on a 4 x 2 grid over the logic below the
macro row, placed by ``flow/lane/7_spare_cells.tcl`` after the first global
placement. Each cluster has 2 NAND2x1, 2 NOR2x1, 2 INVx2, 1 AOI22x1, 1
OAI22x1, 1 XOR2x1, 1 BUFx4 and 1 DFFHQNx1, all LVT, with their inputs on a
TIELOx1 of their own and their outputs open. That is 80 gates and 8 flops.
The spare flops are not scan flops, so the change uses none of them, and it
adds no register.

.. list-table::
   :header-rows: 1

   * - cluster
     - place (um)
     - used
   * - ``spare_0_0``, ``spare_0_1``
     - x 17, y 7.5 and 19.5
     - none, kept in reserve
   * - ``spare_1_0``
     - x 50.5, y 7.5
     - 2 NAND2, 2 NOR2, 2 INV, AOI22, OAI22
   * - ``spare_1_1``
     - x 50.5, y 19.5
     - 2 NAND2, 2 NOR2, 1 INV, AOI22, OAI22
   * - ``spare_2_0``
     - x 84.5, y 7.5
     - 2 NAND2, 2 NOR2, 2 INV, AOI22, OAI22
   * - ``spare_2_1``
     - x 84.5, y 19.5
     - 2 NAND2, 2 NOR2, AOI22, OAI22
   * - ``spare_3_0``
     - x 118.5, y 7.5
     - 1 NAND2
   * - ``spare_3_1``
     - x 118.5, y 19.5
     - none

The change takes 30 of the 80 gates (9 NAND2, 8 NOR2, 5 INV, 4 AOI22, 4
OAI22) and leaves every flop, XOR2 and BUFx4. Only 48 of the gates are
two-input logic, so the change is counted by type and by cluster. An AOI22
with one pair left on the tie net, or an OAI22 with its pairs joined, is a
NAND2, and an AOI22 with its pairs joined is a NOR2. The ``count_bin``
registers, the late change's detection and the flag registers lie at x of
about 74 to 91 um, so the logic is built from columns 1 and 2, with one gate
of column 3. Column 0 stays in reserve.
``runs/lane_metal_instances.txt`` (``make metal-record``) lists every spare
used with its place, every pin whose net changed, the nets routed again and
the spares left by type and cluster.

Mapping
-------

``flow/metal/1_logic.tcl`` wires the spares on the late change's routed
database (``build/eco/lane/final.odb``). Element j's upper group is bits 24
to 26 with the late change's AND of bits 27 to 30 (``eco_first_high_b_j``).
Its lower group is bits 15 to 22. Element 0 reads every bit at the chunk
buffer's write data. Element 1 reads bits 15 to 22 at the inputs of the
inverters that drive the write data, as complements, so that its first level
can be NOR gates and the NAND-type cells last. These nets are the outputs of
the hold buffers in front of those inverters and feed nothing else.

.. list-table::
   :header-rows: 1

   * - net (``metal_``)
     - spare
     - function
   * - ``upper_a_0``, ``upper_b_0``
     - ``spare_2_0_0``, ``spare_2_1_0``
     - NAND of bits 24 and 25, and of bit 26 and ``eco_first_high_b_0``
   * - ``upper_a_1``, ``upper_b_1``
     - ``spare_2_0_6`` (AOI22), ``spare_2_1_1``
     - the same for element 1
   * - ``upper_0``, ``upper_1``
     - ``spare_2_1_2``, ``spare_2_1_3``
     - NOR, bits 24 to 30 of each element all ones
   * - ``lower_pair_0_0`` to ``_3``
     - ``spare_1_1_0``, ``_1``, ``_7`` (OAI22), ``_6`` (AOI22)
     - NAND of element 0's bits 15 and 16, 17 and 18, 19 and 20, 21 and 22
   * - ``lower_quad_0_0``, ``_1``
     - ``spare_1_1_2``, ``spare_1_1_3``
     - NOR, bits 15 to 18 and 19 to 22 all ones
   * - ``lower_low_0``, ``lower_0``
     - ``spare_1_0_0``, ``spare_1_0_4``
     - NAND, then INV: element 0's bits 15 to 22 all ones
   * - ``lower_pair_1_0`` to ``_3``
     - ``spare_2_0_2``, ``_3``, ``spare_1_0_2``, ``_3``
     - NOR of the complements of element 1's bit pairs
   * - ``lower_quad_1_0``, ``_1``
     - ``spare_2_0_1``, ``spare_1_0_1``
     - NAND of two pairs
   * - ``lower_1``
     - ``spare_1_0_6`` (AOI22 as NOR)
     - element 1's bits 15 to 22 all ones
   * - ``saturating_low``
     - ``spare_2_1_6`` (AOI22)
     - low when either element saturates
   * - ``stage_valid_5``
     - ``spare_1_1_4``
     - INV of ``stage_valid[5]``'s QN
   * - ``stage_bank_5``
     - ``spare_1_0_5``
     - INV of the bank, taken behind the hold buffer on
       ``stage_chunk[5][0]``'s QN, which leads only to a scan input
   * - ``early_low_0``, ``early_low_1``
     - ``spare_1_0_7`` (OAI22 as NAND), ``spare_3_0_0``
     - low when stage 5 is valid and holds bank 0 or bank 1
   * - ``set_low_0``, ``set_low_1``
     - ``spare_2_0_4``, ``spare_2_0_5``
     - INV of the late change's set term of each flag
   * - ``set_0``, ``set_1``
     - ``spare_2_1_7``, ``spare_2_0_7`` (OAI22)
     - the set term or the early set, which now drives what the set term
       drove (``A1`` of the OA211 into flag 0, ``B`` of ``eco_keep_1``)

Two existing pins change their net (``remap3445/A1`` and ``eco_keep_1/B``,
the readers of the late change's set terms), and every other changed pin
belongs to a spare. The equivalence check of sign-off proves the result equal
to the synthesized RTL of both patches.

Timing
------

The new path starts at a stage 5 sum register, runs through the hold buffers
in front of the chunk buffer, where it is tapped, and then through at most six
spare levels and the late change's flag gates. At 800 ps and SS its worst case
(element 0's bit 20 into flag 1) reaches the write data at 603 ps and the flag
register at 894 ps against 953 ps required, so it keeps +59.2 ps. The worst
stage is the tap itself: the write data of bit 20 is driven by an x1 inverter,
which now carries 12.3 fF to the cluster of column 1.

The risk of the change is the load that the taps put on existing nets. The
write data of the lower bits feeds only the chunk buffer, whose pins keep at
least +342 ps at 800 ps. Bits 24 to 26 of both elements also reach
``eco_first_high_a_j`` and so ``count_bin``, the late change's thinnest
endpoints, so each of them is taken in the cluster beside that gate (column 2),
and the high bits come from ``eco_first_high_b_j`` in the same cluster. The
bank register's output feeds the bin index, so the bank is taken behind a
buffer that the register already drives, and the bin index's net gains no
load. ``make metal`` reads the slack at ``count_bin``, the flag registers, the
chunk buffer's write data and every endpoint of the lane on the late change's
database and again after the change, at both grades, at SS and at FF, each in
a session of one corner with that corner's SPEF (``flow/metal/slack.tcl``).
The stage fails on any negative slack after the change.

.. list-table::
   :header-rows: 1

   * - endpoints
     - grade, corner
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - ``count_bin``
     - 800 ps, SS
     - 60.4
     - 60.0
     - 150.6
     - 150.8
   * - ``count_bin``
     - 943 ps, SS
     - 203.4
     - 203.0
     - 150.6
     - 150.8
   * - flag registers
     - 800 ps, SS
     - 431.4
     - 59.2
     - 99.3
     - 99.9
   * - flag registers
     - 943 ps, SS
     - 574.4
     - 202.2
     - 99.3
     - 99.9
   * - flag registers
     - FF, 800 and 943 ps
     - 599.3, 742.3
     - 408.4, 551.4
     - 44.9
     - 45.2
   * - chunk buffer write data
     - 800 ps, SS and FF
     - 351.9
     - 342.1
     - 35.7
     - 44.9
   * - whole lane
     - 800 ps, SS
     - 34.4
     - 34.4
     - 36.3
     - 36.3
   * - whole lane
     - FF, 800 and 943 ps
     - 189.8, 247.0
     - 189.6, 246.8
     - 13.4
     - 13.2

``runs/lane_metal_slack.txt`` (``make metal-record``) gives every tapped or
rewired net with its wire and load before and after and the slack of the
sinks that it had before, below the table of the stage's slack.
A net's load changes by -1.3 to +8.6 fF, since a net routed again
can also come out shorter to its old sinks. Of the old sinks on a path to
``count_bin``, the worst (``eco_first_nonfinite_1/B``) keeps +170.8 ps at
800 ps. The registers' clock arrives 0.5 ps later on average after the
change, from the new wires' coupling to the trunks at the trunks' spacing.

Routing
-------

The router on its own also moves neighbouring nets and clock trunks, whatever
their wire type, and the changed region is about 10 um from the lane's most
congested gcells. So ``flow/metal/2_route.tcl`` works from the patched DEF in
a scratch session. Every net that keeps its pins becomes a special net there,
with its wires as fixed shapes, and the 63 changed nets (the spares' new
outputs, the tapped nets, the readers of the set terms and the five clusters'
tie nets, which lose pins) are the only ones left to route. A special net
loses its non-default rule, so the clock trunks' double spacing is kept from
the other side. The changed nets take the trunks' rule while they are routed,
and obstructions widened by the rule's extra spacing cover the trunks' shapes
for their pin access. Global and detailed routing take them on M2 to M6 with
no marker on a changed net. The splice (``flow/metal/def_nets.py splice``)
then takes their wiring back into the patched DEF, so every other net keeps
its entry as the late change wrote it. The changed nets' wire grows from
442 um to 2,026 um.

The same script then compares the final DEF with the late change's: it must
be equal line for line in everything but the changed nets' entries and the
net count, or the stage fails. ``make check-held-wires-metal-bad`` shows it
failing on a copy of the final DEF in which one held wire has moved by one
track. ``check-all`` runs the comparison again with sign-off's count of
rerouted nets. ``flow/metal/3_final.tcl`` reads the spliced DEF back, writes
the final database and netlist, and fails on any wiring fault or router marker
on it, and on any changed-net shape closer to a clock trunk than the trunks'
rule asks. ``make metal-trunk-spacing-bad`` shows that check failing on the
changed nets as the router lays them alone (11 shapes).

The changed nets use M5 and M6 to cross the macro row, as the nets they
replace did, so no routing layer can be held whole and ``[frozen]`` names no
``layers``. Sign-off's ``frozen`` check starts from the late change's routed
DEF and keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``base_layers`` (every cell, its master and place, fill included),
``placement`` and ``clock_tree``, and the configurations' goals hold cells
added, removed, moved and resized at zero. These compare no wires, which is
why the stage compares them itself.

Results
-------

The four configurations of the change pass their whole sign-off runs with
``--record`` (``runs/metal_signoff_excerpt.txt``). Sign-off proves the
changed layout equal to the synthesized RTL of both patches and to the RTL
itself (``equiv`` and ``rtl``, 2,667 of 2,667 registers), finds no change in
ports, pins, pin order, outline, base layers, placement or clock tree
(``frozen``), and counts 0 cells added, removed, moved or resized and 63 nets
rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - ``gce_lane_metal``
     - ``gce_lane_fast_metal``
     - ``gce_top_metal``
     - ``gce_top_fast_metal``
   * - setup at SS
     - +154.9 ps
     - +41.8 ps
     - +136.1 ps
     - +10.2 ps
   * - hold at SS, FF
     - +29.5 ps, +13.3 ps
     - +29.5 ps, +13.3 ps
     - +25.4 ps, +8.7 ps
     - +25.4 ps, +8.7 ps
   * - IR drop, VDD / VSS
     - 0.87% / 0.92%
     - 0.97% / 1.03%
     - 1.06% / 1.15%
     - 1.16% / 1.26%
   * - power of the workload
     - 40.70 mW
     - 44.47 mW
     - 346.8 mW
     - 380.7 mW
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 95%
     - 93.3%, 100%
     - 93.3%, 100%

Against the late change, the lane's hold at FF rises from +12.7 to +13.3 ps
and its setup is unchanged, because the lane's worst paths lie elsewhere. The
top's figures are the late change's. The flat timing of the top with the
changed lanes gives ``func`` setup +33.3 ps at 800 ps and +176.3 ps at
943 ps, and hold +18.1 ps at SS and +9.2 ps at FF in both modes, as before
the change but for +0.5 ps of hold at SS. Scan shift passes through every
chain with the flop count unchanged, the SLVT share stays at 4.32% in the
lane and 10.25% at the top, and the histogram loop at 31 cycles.
