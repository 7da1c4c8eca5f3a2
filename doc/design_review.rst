=========================
bannu-gce design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. A second review covered the
plan after those fixes. Each row gives the failing case, its severity, the fix
or the reason for none, and the bench run, sign-off check or script that
covers it, with the result of that run on the design as built. Serious
faults lose data, hang the engine or miss a target.

The plan's review
=================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 14 16

   * - no.
     - failing case
     - severity
     - outcome
     - covered by
     - result
   * - 1
     - Egress storage sized only for the entries in flight cannot keep 16
       elements a cycle at 25% density. Two adjacent chunks with all 512
       entries in 32 consecutive rows leave over 350 entries waiting, the
       second pass falls behind by more than the chunk buffer's free rows,
       and ingress drops to 10 to 14 elements a cycle.
     - serious
     - Fixed. The top queues compact 26-bit records (BF16 value and 10-bit
       offset) and forms the 32-bit index itself, and the specification
       derives the queue depth.
     - clustered, workload (ingress rate goal)
     - pass, 16.0 elements a cycle in both
   * - 2
     - With one threshold register a lane judges the tail of chunk n against
       chunk n+1's threshold. At 39% density the second pass of chunk n is at
       row 47 when the next threshold arrives, and the header count no longer
       matches the entries sent.
     - serious
     - Fixed. Each lane keeps two threshold registers by chunk parity.
     - backpressure
     - pass
   * - 3
     - Beats already on the way to a lane are lost when it lowers its ready.
       The level reaches the top about four cycles later, with about seven
       beats in the relays and room for one.
     - serious
     - Fixed. A lane lowers ``ingress_ready`` while fewer than
       ``INGRESS_SLACK`` + 2 = 10 rows are free, and the top's skid buffer
       covers ``s_axis``.
     - backpressure
     - pass
   * - 4
     - The threshold scan never ends when the merged total stays below
       ``TOP_K``, for example with ``TOP_K`` above 1,024. No threshold
       returns and ingress stops for good.
     - serious
     - Fixed. The scan ends at bin 0 with the total reached as the count.
       ``TOP_K`` = 0 sends nothing, a value above 1,024 acts as 1,024, and a
       lane counts only the sums that it may send.
     - kvalues_fp_edges
     - pass, and the fall-back to bin 0 in the model's own tests
   * - 5
     - A ``BIN_BASE`` write at row 32 of a second pass bins the rest of the
       chunk two bins lower. The lanes send 128 entries behind a header of 256
       and the packer waits for entries that never come.
     - serious
     - Fixed. The configuration is captured per chunk at its first beat,
       and a write applies from the next chunk.
     - csr_midtile_fill_drain, resets
     - pass
   * - 6
     - Clock-gated histogram banks get no clock edge during the synchronous
       reset, so their count flops (1,024 at the plan's 64 bins, 1,536 at 96)
       are unknown after power-up and stale after a reset in mid-traffic.
     - serious
     - Fixed. A clock gate's enable includes its domain's reset.
     - ``reset-x`` check, core_reset_framing
     - pass, 0 unknown samples
   * - 7
     - A finite sum from 0x7F7F8000 to 0x7F7FFFFF rounds to BF16 infinity.
       The residual becomes minus infinity and then NaN at the next step.
     - serious
     - Fixed. Such a sum is sent as the largest finite BF16 of its sign.
     - kvalues_fp_edges
     - pass
   * - 8
     - A spare histogram bit driven by a tie cell has no timed path through
       the top. After the late change it would be a new, unrepaired path of
       about 375 um on a frozen top.
     - minor
     - Fixed. The lane drives the bit from a kept register whose input is
       tied low.
     - ``flat-timing`` check on the frozen design
     - the check passes on the routed design of 46fe63f, built from the RTL
       frozen at 7d427a3, whose functional mode has no unconstrained endpoint
   * - 9
     - A reset synchronizer on the AXI4-Lite side keeps ``s_axil_bvalid``
       high for two or three ``clk_ctl`` cycles into the reset.
     - minor
     - Fixed. ``s_axil_aresetn`` is applied on ``clk_ctl`` edges and timed as
       an AXI4-Lite input, and the valid outputs fall at the first edge.
     - resets (protocol assertions)
     - pass
   * - 10
     - Two unshared clock trees of about 440 ps cannot be matched closely.
       5% derates leave about 44 ps of skew each way on the crossing paths.
     - minor
     - Fixed. The ``clk_ctl`` tree is padded towards ``clk``'s latency and
       hold repair covers the rest on the crossing registers.
     - sign-off setup and hold at SS and FF
     - pass in the top's whole run at 46fe63f (hold +4.1 ps at FF at
       worst)
   * - 11
     - The loop length depends on ``HIST_BINS``, from 22 to 28 cycles.
     - minor
     - Fixed. The loop is stated as a function of ``HIST_BINS``, with
       ``HIST_BINS`` a multiple of 8 (16 + ``HIST_BINS``/8 cycles in the plan,
       19 + ``HIST_BINS``/8 as built).
     - ``histogram-loop`` check
     - 31 cycles at ``HIST_BINS`` = 96 (19 + ``B``/8), measured at 46fe63f
   * - 12
     - Counted from the clock pin, egress data reaches the pins about 560 ps
       after the edge and misses the 425 ps output delay.
     - minor
     - Not a fault as stated. Port budgets count from the mean clock arrival
       at the port registers, and the integration notes give that latency.
       ``clk`` was moved under the spine's centre, which shortens its trunk by
       about 300 um.
     - sign-off port budgets and slack
     - pass at both levels

A second review
===============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 14 16

   * - no.
     - failing case
     - severity
     - outcome
     - covered by
     - result
   * - 13
     - With ``TOP_K`` = 4 and ``m_axis_tready`` low for 1,000 cycles, chunks
       keep passing their thresholds. Two header records kept by parity are
       overwritten while earlier chunks still wait in the egress queue.
     - serious
     - Fixed. Headers go into an in-order queue of 8, and the top holds the
       threshold while the queue is full, which back-pressures ingress. Up
       to two held results need storage too, so it has 10 entries.
     - header_stall
     - pass
   * - 14
     - The chunk buffer's free rows absorb a 25% burst only once, because the
       second pass runs at one row a cycle and never catches up. The next
       burst stalls ingress.
     - serious
     - Fixed. The record queue is sized for the burst with no credit for
       chunk-buffer slack, and the share in flight is bounded by the entry
       counts already known.
     - clustered, workload (ingress rate goal)
     - pass, 16.0 elements a cycle in both
   * - 15
     - The first pass of chunk n+2 replaces the bin base that chunk n's second
       pass still uses, since both have the same parity.
     - serious
     - Fixed. Each lane keeps the bin base in four copies by chunk number
       mod 4. The top needs ``TOP_K`` and the index base only until the
       chunk's result is written, so two copies by parity do there.
     - binbase_change
     - pass
   * - 16
     - Nothing orders a drain or a fill against pending write-backs. A drain
       can read residuals that an earlier chunk has not yet written, and a
       fill can be overwritten by one.
     - serious
     - Fixed. A drain waits until earlier chunks have written back and left
       egress, a fill waits until the lanes are idle, and the drain command's
       write response follows its registration in the core.
     - csr_midtile_fill_drain, drain_race
     - pass

The reviewers also checked these and found them sound: the element-to-lane
mapping and index range, the row mapping of both memories, the single-port
schedule of the residual macros, one read and one write a cycle on the chunk
buffer, the loop sum and count widths, uniform 25% egress at 53 of 64 beats,
the fill and drain rates, the lane outline and a row of four lanes, pin
density on the lane edge and the south edge, spine routing demand, AXI4-Lite
slack and the IR split.

Covering runs
=============

The bench results are those of the twelve runs of ``gce_tb`` in the whole
sign-off runs of both levels at 46fe63f. Every run passes, and ``workload``
and ``clustered`` both measure exactly 16.0 elements a cycle. Before the
ingress fix the ingress lost one cycle after each fill, and ``clustered``
measured 15.984 (*Lane: first route*). The testbench kills 96.7% of the
lane's mutants and 95% of its control mutants, and 93.3% of the top's mutants
and all of its control mutants (*Top: sign-off*).

The project's own checks give these results (``build/checks/figures.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``reset-x``
     - pass, 0 unknown samples
   * - ``scan-shift-lane``, ``scan-shift-top``
     - pass, 4 and 8 chains
   * - ``histogram-loop``
     - pass, 31 cycles
   * - ``lane-utilization``
     - pass, 52.64%
   * - ``lane-channels``
     - pass, 11.34 um
   * - ``slvt-share-lane``
     - pass, 0.00%
   * - ``slvt-share-top``, ``flat-timing``
     - pass, 0.00% and 2.50 ps of worst slack, on the routed top of 46fe63f
