=====================
bannu-gce interface
=====================

This document gives everything that is seen at the ports and registers of
``gce_top`` and of the lane partition ``gce_lane``. A testbench can be built
from it alone. Sizes that follow from the design are derived in the
specification.

Terms
=====

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - beat
     - one accepted transfer on an AXI4-Stream
   * - chunk
     - 64 gradient beats, 1,024 elements, 128 in each lane
   * - tile
     - 16 chunks, 16,384 elements, 2,048 residuals in each lane
   * - element index
     - tile base + 1024 x chunk + 16 x beat + 2 x lane + j, where chunk is the
       chunk's position in its tile (0 to 15), beat its position in the chunk
       (0 to 63) and j is 0 or 1
   * - position
     - an element's place in its chunk, seen from its lane: 2 x beat + j (7 bits)
   * - offset
     - an element's place in its chunk, seen from the top: 16 x beat + 2 x lane + j (10 bits)
   * - ``HIST_BINS``
     - histogram bins per lane, 96, fixed in ``gce_pkg``
   * - ``B``
     - short for ``HIST_BINS`` in formulas

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 943 ps at 1.06 GHz and 800 ps at 1.25 GHz
   * - ``clk_ctl``
     - in
     - AXI4-Lite clock, 1,886 ps at 1.06 GHz and 1,600 ps at 1.25 GHz,
       ``clk`` divided by two outside the block, rising edges aligned with
       ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, may assert asynchronously, synchronized to
       ``clk`` inside
   * - ``s_axil_aresetn``
     - in
     - AXI4-Lite reset, active low, asserted and released on ``clk_ctl``
       rising edges, timed as an AXI4-Lite input

The two clocks are synchronous. Every flop resets synchronously.

Core reset
----------

``rst_n`` clears the core: ingress, lanes, merge, egress queue and packer and
the drain state. The per-chunk copies of the configuration are not cleared,
because each is written at its chunk's first beat before it is read. It must
stay low
for at least 8 ``clk`` cycles. Two ``clk`` edges after ``rst_n`` falls,
``s_axis_tready`` and ``m_axis_tvalid`` are low. ``s_axis_tready`` rises at
the fourth edge after ``rst_n`` rises. ``STATUS.core_in_reset`` is set at the
third edge after ``rst_n`` falls and cleared at the third after it rises. Each
of these comes one edge later when ``rst_n`` changes inside the setup window
of the first synchronizer flop. The first ``s_axis`` beat after the reset is
accepted at the first edge with ``s_axis_tready`` high and starts chunk 0 of
a new tile.

A core reset ends a drain in progress, and ``STATUS.drain_busy`` falls one
edge after ``STATUS.core_in_reset`` rises. A chunk or drain that is leaving
``m_axis`` stops without ``tlast``, and the first chunk header after the
reset carries chunk sequence number 0. A beat accepted after ``rst_n`` falls
and before ``s_axis_tready`` falls is lost, and may or may not set
``STATUS.framing_error``.

The residual memories are not cleared. After a core reset their contents are
unknown until the next fill. The CSR registers and the AXI4-Lite interface
are not touched: reads and writes continue during a core reset. A drain
command written while the core is in reset completes with SLVERR and has no
effect.

AXI4-Lite reset
---------------

``s_axil_aresetn`` clears the CSR registers to their reset values and the
AXI4-Lite interface. It must stay low for at least 2 ``clk_ctl`` cycles.
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
and ``s_axil_rvalid`` are low from the first ``clk_ctl`` edge at which
``s_axil_aresetn`` is sampled low. The first access is accepted at the first
``clk_ctl`` edge after ``s_axil_aresetn`` is sampled high.

``STATUS.drain_busy`` and ``STATUS.core_in_reset`` show the core, and this
reset does not change them. A drain that the core has registered goes ahead,
also when the reset cuts its response short. A drain write that the reset
cuts short either goes ahead or has no effect, and ``STATUS.drain_busy``
shows which.

The core keeps running. Chunks already started keep the configuration they
captured. Chunks started after the reset capture the reset values.

Both resets together
--------------------

Each reset behaves as above. Their order of release is free.

Top-level ports
===============

Ingress stream, ``s_axis_``, on ``clk``
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``s_axis_tdata``
     - 256
     - in
     - beat data
   * - ``s_axis_tuser``
     - 1
     - in
     - 0 gradient beat, 1 fill beat
   * - ``s_axis_tlast``
     - 1
     - in
     - last beat of a chunk (gradient) or of a tile (fill)
   * - ``s_axis_tvalid``
     - 1
     - in
     -
   * - ``s_axis_tready``
     - 1
     - out
     -

A gradient beat carries 16 BF16 gradients, element ``16 x beat + i`` of its
chunk in ``tdata[16i+15:16i]``. A fill beat carries eight FP32 residuals in
element order: fill beat ``m`` of a tile (0 to 2,047) holds tile element
``8m + i`` in ``tdata[32i+31:32i]``. A tile's fill is 2,048 beats.

The block counts beats itself. ``tlast`` is expected on beat 63 of every chunk
and on fill beat 2,047. A beat whose ``tlast`` differs sets
``STATUS.framing_error`` and is otherwise processed as usual.

Fill and gradient beats do not mix inside a tile:

* A fill beat that arrives while a tile's gradient beats are incomplete (the
  block's gradient count is not a multiple of 1,024) is accepted, discarded,
  and sets ``STATUS.framing_error``.
* A gradient beat that arrives while a fill is incomplete (the fill count is
  not a multiple of 2,048) is accepted, discarded, and sets
  ``STATUS.framing_error``.
* A fill beat's residuals are written only after every chunk accepted before
  it has written back its own. Meanwhile the block may accept the first few
  fill beats into its input buffer, and ``tready`` stays low once that buffer
  is full.

Egress stream, ``m_axis_``, on ``clk``
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``m_axis_tdata``
     - 256
     - out
     - beat data
   * - ``m_axis_tkeep``
     - 32
     - out
     - valid bytes
   * - ``m_axis_tuser``
     - 2
     - out
     - 0 chunk header, 1 entries, 2 drained residuals
   * - ``m_axis_tlast``
     - 1
     - out
     - last beat of a chunk, or of a tile's drain
   * - ``m_axis_tvalid``
     - 1
     - out
     -
   * - ``m_axis_tready``
     - 1
     - in
     -

Each chunk leaves as one header beat followed by its entries, five to a beat,
in ascending element index. Chunks leave in the order they arrived. The last
beat of a chunk (its header if it has no entries) has ``tlast`` high.

Header beat, ``tuser`` = 0, ``tkeep`` = all ones:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - index base: tile base + 1024 x chunk
   * - ``[47:32]``
     - chunk sequence number, counting every chunk since the core reset, wraps at 65,536
   * - ``[54:48]``
     - threshold bin (0 to ``B``)
   * - ``[74:64]``
     - entry count (0 to 1,024)
   * - ``[80]``
     - flag: the OR of the lanes' spare histogram bits over the chunk, which is
       0 in the frozen design, marks a chunk with a non-finite sum after
       the late change, and also a chunk with a saturating sum after the
       metal-only change
   * - others
     - 0

Entry beat, ``tuser`` = 1: entry ``e`` (0 to 4) is in ``tdata[48e+47:48e]``,
with the 32-bit element index in the low 32 bits and the BF16 value in the
high 16. A beat with ``n`` entries has ``tkeep`` = ``2**(6n) - 1`` and zero
data above them. Every beat of a chunk holds five entries except its last,
which holds one to five.

Drain beat, ``tuser`` = 2, ``tkeep`` = all ones: drain beat ``m`` of a tile (0
to 2,047) holds residual ``8m + i`` of the tile in ``tdata[32i+31:32i]``, the
same layout as a fill beat. ``tlast`` is high on drain beat 2,047.

AXI4-Lite slave, ``s_axil_``, on ``clk_ctl``
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``s_axil_awaddr``
     - 8
     - in
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
   * - ``s_axil_wdata``
     - 32
     - in
   * - ``s_axil_wstrb``
     - 4
     - in
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
   * - ``s_axil_bresp``
     - 2
     - out
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
   * - ``s_axil_araddr``
     - 8
     - in
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
   * - ``s_axil_rdata``
     - 32
     - out
   * - ``s_axil_rresp``
     - 2
     - out
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in

A write is taken when both its address and its data have arrived, in either
order. A write is performed at the ``clk_ctl`` edge that raises its
``s_axil_bvalid``. A read taken at that edge or earlier returns the value
before the write, and a read taken later returns the value after it.
Addresses are byte addresses and bits ``[1:0]`` are ignored. An address that
names no register reads as 0 and ignores writes, with OKAY. Byte strobes
apply to every writable field.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_en``
     - 1
     - in
     - 1 shifts every chain; 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - chain inputs
   * - ``scan_out``
     - 8
     - out
     - chain outputs, tied low in the RTL and driven once the chains are stitched

Chains 0 to 3 pass through the lanes' chains 0 to 3 in the order ``u_lane0``,
``u_lane1``, ``u_lane2``, ``u_lane3``, ``u_lane7``, ``u_lane6``, ``u_lane5``,
``u_lane4``: along the upper row to the east and back along the lower row,
so that they leave from ``u_lane4`` beside the west edge. Chains 4 to 6 hold
the top's ``clk`` flops and chain 7 its ``clk_ctl`` flops.

Registers
=========

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x6CE0_6001
     - ``[31:16]`` 0x6CE0, ``[15:8]`` ``HIST_BINS``, ``[7:0]`` version 1
   * - 0x04
     - ``CONTROL``
     - WO
     - 0
     - ``[0]`` drain: writing 1 starts a drain of the tile's residuals; reads 0
   * - 0x08
     - ``TOP_K``
     - RW
     - 256
     - ``[10:0]`` entries to keep per chunk, k
   * - 0x0C
     - ``BIN_BASE``
     - RW
     - 100
     - ``[7:0]`` exponent base of bin 1
   * - 0x10
     - ``TILE_BASE``
     - RW
     - 0
     - ``[31:14]`` index of the tile's first element; ``[13:0]`` read 0
   * - 0x14
     - ``STATUS``
     - RO, W1C
     - 0, with ``[0]`` and ``[2]`` following the core
     - ``[0]`` drain busy (RO), ``[1]`` framing error (W1C), ``[2]`` core in reset (RO)

A write to a read-only register or field, or to ``CONTROL`` that does not
write 1 to ``drain``, changes nothing and answers OKAY.

A write that clears ``STATUS.framing_error`` clears the error of a beat
accepted at least 4 ``clk`` edges before its ``s_axil_bvalid`` rises. The
error of a later beat leaves the bit set.

``TOP_K``, ``BIN_BASE`` and ``TILE_BASE`` are captured for each chunk when its
first beat leaves the top's ingress. A write whose response has completed
before a chunk's first beat is accepted on ``s_axis`` applies to that chunk if
at least 8 ``clk`` cycles separate the two. A write nearer than that may apply
to that chunk or to the next one, and the order is free. No chunk ever sees
two values.

Drain
-----

A write of ``CONTROL.drain`` = 1 is answered once the core has registered the
command, within 8 ``clk_ctl`` cycles. A beat accepted on ``s_axis`` before the
``clk_ctl`` edge that raises ``s_axil_bvalid`` counts as arriving before the
command, and one accepted at that edge or later as arriving after it. With
OKAY, ``s_axis_tready`` stays low from the response until after the last drain
beat. The core waits until every chunk accepted before the command has
written back its residuals and left ``m_axis``, then sends the tile's 2,048
drain beats, and then accepts ``s_axis`` again.
``STATUS.drain_busy`` is high from the response to the last drain beat. A
drain for which, counting those beats, the gradient count is not a multiple
of 1,024, or a fill is incomplete, or a drain is already busy, or the core is
in reset, completes with SLVERR and has no effect.

Element processing
==================

Each gradient is widened to FP32 by appending 16 zero bits and added to its
residual in FP32. The sum is binned, counted, and kept for the second pass.

FP32 addition
-------------

Addition follows IEEE 754 with round to nearest even, with this rule for
subnormal numbers: a subnormal operand counts as zero of its own sign, and a
result that would be subnormal becomes zero of its own sign. An exact zero
result of operands of opposite signs is +0. A NaN operand, or the sum of
opposite infinities, gives 0x7FC00000. An overflow gives infinity of the
result's sign.

Binning
-------

With ``e`` the sum's biased exponent, ``m22`` its most significant stored
mantissa bit and ``base`` the chunk's ``BIN_BASE``::

    bin = 0                                      if the sum is zero or e < base
    bin = min(B - 1, 2 x (e - base) + m22 + 1)   otherwise

Infinities and NaN fall into bin ``B - 1``.

Threshold
---------

The eight lanes' counts are added bin by bin, ``c[b]``. With
``k' = min(k, 1024)``, the threshold ``T`` is the highest bin at which the
total of ``c[T]`` to ``c[B-1]`` reaches ``k'``. If ``k`` = 0, ``T`` = ``B`` and
nothing is sent. If the total never reaches ``k'``, ``T`` = 0. The header's
entry count is the total of ``c[T]`` to ``c[B-1]``, which is exactly the
number of entries that follow.

Second pass
-----------

A sum whose bin is at least ``T`` is sent with its BF16 value. BF16 rounding
is to nearest even on the low 16 bits, except that a finite sum that would
round to infinity is sent as the largest finite BF16 of its sign (0x7F7F or
0xFF7F). Infinities keep their value and NaN is sent as 0x7FC0. The new
residual of a sent element is the exact difference between the sum and the
widened value, zero of its own sign if that difference would be subnormal,
and +0 when the difference is zero or the sum is not finite. The new residual
of an element that is not sent is the whole sum.

Non-finite sums after the late change
-------------------------------------

The late change, built as an ECO on the frozen lane (*bannu-gce
specification*, Late change), changes the rules above for a non-finite sum
(biased exponent 255, an infinity or a NaN) and for header bit ``[80]``.
Everything else stays as it is.

* A non-finite sum is not counted in any bin, so it never moves the threshold,
  and the header's entry count stays the number of entries that follow.
* A non-finite sum is never sent, whatever its bin and ``T``.
* Its new residual is +0, also when ``k`` = 0.
* Header bit ``[80]`` is 1 when at least one sum of the chunk, in any lane,
  was non-finite, and 0 otherwise.

Saturating sums after the metal-only change
-------------------------------------------

The metal-only change, made in the lane's metal layers on the late change's
layout (*bannu-gce specification*, Metal-only change), widens header bit
``[80]``. After it the bit is 1 when at least one sum of the chunk, in any
lane, was non-finite or was saturating, and 0 otherwise. A saturating sum is
finite but rounds above the largest finite BF16: its biased exponent is 254,
its stored mantissa bits ``[22:16]`` are all ones and bit ``[15]`` is one, so
sum bits ``[30:15]`` are 0xFEFF, of either sign. Round to nearest even always
takes such a sum up, because bit ``[16]`` is one.

Nothing else changes for a saturating sum. It is counted in its bin, it is
sent as 0x7F7F or 0xFF7F when its bin is at or above ``T``, and its new
residual is the exact difference as before. A chunk with ``k`` = 0 also
raises the flag. The loss-scale controller can read the bit as "the chunk
held a value that BF16 cannot carry".

.. list-table::
   :header-rows: 1

   * - sum
     - bits ``[30:15]``
     - header bit ``[80]``
   * - 0x7F7F7FFF, the largest sum that rounds to 0x7F7F
     - 0xFEFE
     - 0
   * - 0x7F7F8000, the tie, which rounds up
     - 0xFEFF
     - 1
   * - 0x7F7FFFFF, the largest finite FP32
     - 0xFEFF
     - 1
   * - 0xFF7F8000 and 0xFF7FFFFF, negative
     - 0xFEFF
     - 1
   * - 0x7F7EFFFF
     - 0xFEFD
     - 0
   * - 0x7F000000 (2\ :sup:`127`)
     - 0xFE00
     - 0
   * - 0x7F800000, infinity
     - 0xFF00
     - 1, non-finite

Fill and drain
--------------

Fill writes the tile's 16,384 residuals. Drain reads them back in the same
layout. A drain after a fill with no gradients between returns the filled
values bit for bit.

Lane ports
==========

Every data and control port of the lane is registered inside the lane.
``scan_en`` drives the scan-enable buffer tree and ``scan_out`` leaves the
last flop of its chain through a buffer. All ports, ``clk`` and ``reset``
included, sit on the lane's south edge in the order of this table, from west
to east.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``reset``
     - 1
     - in
     - synchronous reset, active high, from the top's reset register
   * - ``scan_en``
     - 1
     - in
     -
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - four chains
   * - ``ingress_valid``
     - 1
     - in
     - a beat slice is present
   * - ``ingress_kind``
     - 1
     - in
     - 0 gradient pair, 1 one fill residual
   * - ``ingress_first``
     - 1
     - in
     - first gradient beat of a chunk, or first fill residual of a tile
   * - ``ingress_data``
     - 32
     - in
     - gradient pair (element j in ``[16j+15:16j]``) or one FP32 residual
   * - ``ingress_ready``
     - 1
     - out
     - registered level: the top may send while it is high
   * - ``config_bin_base``
     - 8
     - in
     - the bin base of the chunk whose first beat is on ``ingress``
   * - ``config_drain``
     - 1
     - in
     - one-cycle pulse that starts a drain
   * - ``histogram_valid``
     - 1
     - out
     - a histogram slice is present
   * - ``histogram_bins``
     - 64
     - out
     - eight bin counts of 8 bits, bin ``8s + i`` in ``[8i+7:8i]`` of slice ``s``
   * - ``histogram_spare``
     - 1
     - out
     - spare bit, driven low by a kept register in the frozen design; after
       the late change, high with every slice of a chunk that held a
       non-finite sum, and after the metal-only change also of a chunk that
       held a saturating sum
   * - ``threshold_valid``
     - 1
     - in
     - a chunk's threshold is present
   * - ``threshold_bin``
     - 7
     - in
     - threshold bin, 0 to ``B``
   * - ``egress_valid``
     - 2
     - out
     - entry ``j`` present
   * - ``egress_position``
     - 14
     - out
     - position of entry ``j`` in ``[7j+6:7j]``
   * - ``egress_value``
     - 32
     - out
     - BF16 value of entry ``j`` in ``[16j+15:16j]``, or one drained FP32
   * - ``egress_ready``
     - 1
     - in
     - registered level: the lane may send while it is high
   * - ``status_idle``
     - 1
     - out
     - no chunk and no drain is in progress in the lane

Lane operation seen at its ports
--------------------------------

Lane ``l`` receives elements ``2l`` and ``2l + 1`` of every gradient beat in
the cycle the top sends the beat, so all lanes run in lockstep. Fill
residuals arrive one a cycle, j = 0 then j = 1 of each beat position.

After the last beat of a chunk the lane sends ``B / 8`` histogram slices on
consecutive cycles, highest slice first. Thresholds arrive in chunk order,
one per chunk. On the second pass the lane sends each row's entries in one
cycle, row by row, while ``egress_ready`` is high. A drain sends one FP32 a
cycle in tile order, with both ``egress_valid`` bits high.

The lane lowers ``ingress_ready`` while fewer chunk-buffer rows are free than
the beats that can still arrive after the top sees it low, so a beat that the
top sends always finds a row. The top keeps room for every entry that the
lanes can still send after it lowers ``egress_ready``.

Timing at the ports
===================

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - ``s_axis_``
     - 380 ps
     - 380 ps
   * - ``m_axis_``
     - 425 ps
     - 425 ps
   * - ``s_axil_``, ``s_axil_aresetn``
     - 850 ps of 1,886, or of 1,600 at 1.25 GHz
     - 850 ps of 1,886, or of 1,600 at 1.25 GHz
   * - ``scan_in``, ``scan_out``, functional mode
     - 377 ps, or 320 ps at 1.25 GHz
     - 377 ps, or 320 ps at 1.25 GHz
   * - every port, shift mode (5 ns)
     - 2,000 ps
     - 2,000 ps

``rst_n`` has no budget. It must reach its synchronizer within one core period
and has no hold check, because it may assert at any time.

Port delays count from the mean clock arrival at the port registers. The
integration notes give that latency.
