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

Review of the 1.25 GHz plan
===========================

Before the layouts were closed at 800 ps, one reviewer who had no part in the
plan read it with the requirements, the draft limits of the grade and the
released project, and hunted what breaks when the period falls from 943 ps to
800 ps while outline, pins, macro placement and port delays stay. The rows
keep that review's own numbers. The RTL change that followed (the port
registers and the scan order) had a second reviewer of its own, whose
findings are the rows P1 to P8. The results are those of the whole sign-off
runs with ``--record`` of all eight configurations on the layouts built at
cccd79b and of ``make check-all`` on the same layouts.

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
     - ``m_axis_tready`` drives the enable of ``u_packer.u_output_gate``,
       whose clock arrives about 170 ps before its registers'. That leaves
       186 ps from pin to gate at 943 ps and about -96 ps at 800 ps.
       ``s_axis_tvalid`` into the ingress port gate is the same with 45 ps
       more. Neither Vt nor sizing can recover it.
     - serious
     - Fixed in the top's RTL. Both port registers load through a hold mux
       on the free-running clock, and their gates are gone. FF hold at the
       ``s_axis`` port register was checked again.
     - ``gce_top_fast`` sign-off ``slack`` (setup, hold, gating); first
       800 ps placement
     - pass: ``gce_top_fast`` SIGNOFF PASS, worst setup +10.2 ps (``m_axis_tready`` to ``m_axis_tdata[96]``), hold +8.7 ps at FF; flat hold +9.2 ps at FF
   * - 14
     - The macros' Liberty power is clock-pin energy and rises with the clock,
       on top of the limits' 4 and 3 mW. The lane's 40.6 mW at 943 ps becomes
       about 44.4 mW at 800 ps, and its VSS drop about 1.01%, over the 1%
       share.
     - serious
     - Fixed in the limits. The fast grade splits each rail's 3% as 1.2% in
       the lane and 1.8% at the top. The 1.06 GHz grade keeps 1% and 2%.
     - ``ir`` of ``gce_lane_fast`` and ``gce_top_fast``, and the sum of both
       levels per rail
     - pass: lane 0.97 / 1.03%, top 1.15 / 1.25% (VDD / VSS); VSS sums to 2.28%
   * - 15
     - The late change puts a gate in series on 81 D pins of the frozen lane
       and may not touch the frozen cells. ``count_bin[1][6]`` was +38.5 ps
       after the change at 943 ps, so about -89 ps before repair at 800 ps.
     - serious
     - Fixed. The frozen lane keeps slack in hand on those endpoints
       (``flow/eco/0_margin.tcl`` reports it), the change's gates are LVT,
       and its stage fails on negative slack after extraction.
     - ``gce_lane_fast_eco`` sign-off ``slack``; the change's stage log
     - pass: +61.3 ps in hand on the 81 endpoints, the stage +29.0 ps after extraction, ``gce_lane_fast_eco`` SIGNOFF PASS at +41.8 ps, 166 LVT cells added
   * - 16
     - Budgets that 1.0 wrote as ps derived from 943 ps make the grades
       differ in more than the period. The lane's port budget of 0.5658 ns
       fails ``sdc`` on every lane port once the SDC gives 480 ps, the scan
       ports keep 377 ps (47% of 800 ps) and the ``rst_n`` bound stays 943 ps.
     - serious
     - Fixed. The lane port budget and the scan ports' functional budget are
       shares of the period in the SDCs and in the sign-off configurations,
       and the ``rst_n`` bound is one core period. Both grades take their
       periods from one file.
     - ``sdc`` and ``constrained`` of all eight configurations
     - pass: ``sdc`` and ``constrained`` pass in all eight whole runs
   * - 17
     - The top's ``levels`` check and the lanes' power take whichever lane
       run finished last, so ``gce_top_fast`` could pass ``levels`` on the
       943 ps lane run and count lanes at 40.6 mW instead of about 44.4 mW.
     - serious
     - Fixed. Each top configuration names the lane run of its own grade
       and design under ``[[macro]] report``.
     - ``levels`` of the four top configurations
     - pass: each top's ``levels`` reads its own lane run (``gce_lane``, ``gce_lane_fast``, ``gce_lane_eco``, ``gce_lane_fast_eco``), all PASS
   * - minor
     - The +265 ps ``clk_ctl`` path is the ``u_reset_sync`` crossing, about
       +122 ps at 800 ps. The lane's worst path after the tree is the
       first-pass adder, about -102 ps at 800 ps. ``EGRESS_ROWS`` follows the
       egress loop, and a stage between a record's write and its first send
       costs 5 records with 4 spare. ``runs/signoff.csv`` must be recorded
       again for the 943 ps configurations. The SLVT libraries must be
       loaded in every session that times or edits the netlist. ``s_axis``
       has about 363 ps after uncertainty and setup.
     - minor
     - No merge or egress stage was added, so the loop stays at 31 cycles
       and the queue at 416 records. The lane closed by Vt and sizing. Every
       configuration was recorded again. The SLVT libraries are loaded in
       every layout, view, change and check session.
     - ``slack`` of ``gce_lane_fast``; ``histogram-loop``; ``record``
     - pass: loop 31 cycles, ``gce_lane_fast`` setup +41.7 ps, all eight configurations recorded
   * - P1
     - The specification, the interface and the integration notes still gave
       the chain order ``u_lane0`` to ``u_lane7``, so a tester reading the
       first 666 bits of chain 0 as ``u_lane7``'s would take ``u_lane4``'s.
     - serious
     - Fixed. All three documents give the order ``u_lane0`` to ``u_lane3``,
       then ``u_lane7`` to ``u_lane4``. Chain lengths did not change.
     - ``scan-shift`` on the routed netlists (8 of 8 chains)
     - pass: 8 of 8 top chains and 4 of 4 lane chains, 0 flops on no chain
   * - P2
     - The hold mux joins the enable and the data at one D pin, so the hold
       buffers that the port margin puts after the mux delay the enable too.
       On the layout with the margin the reviewer's timing gave +12.4 ps on
       ``s_axis_tvalid`` to ``port_last`` and +8.0 ps on ``m_axis_tready`` to
       ``m_axis_tdata[96]`` at SS.
     - serious
     - Kept, with thin margins. Loading the ``s_axis`` port register on every
       edge, as proposed, gave a worse placement and clock tree and did not
       route (*Speed grade 1.25 GHz: closing at 800 ps*).
     - ``gce_top_fast`` sign-off ``slack``; ``flat-timing-fast``
     - open, thin: +10.2 ps at SS on ``m_axis_tready`` to ``m_axis_tdata[96]`` in ``gce_top_fast``; flat ``func`` setup +33.3 ps
   * - P3
     - No record in ``runs/`` of the placed 800 ps run that gave the RTL
       change its reason, and no rows for findings 13 to 17.
     - serious (process)
     - Fixed by the run record *Speed grade 1.25 GHz: closing at 800 ps* and
       this table.
     - this document
     - done
   * - P4
     - A mutant on the hold mux's ``accept`` that loads the port register on
       every edge changes no output, so the testbench cannot catch it if the
       sign-off command draws it.
     - minor
     - None. Such a survivor would be listed with the others.
     - ``mutants`` of ``gce_top``
     - not drawn: the two survivors of both top grades are the two of 1.0, proved to change no output; 93.3%
   * - P5
     - The 291 ``m_axis`` output flops are now clocked on every edge, where
       the gate used to close only under back-pressure.
     - minor
     - None needed. The reviewer's estimate is 0.2 to 0.5 mW against 345 mW.
     - ``power`` of the top configurations
     - the top's own cells 21.2 mW at 943 ps against 21.0 mW in 1.0 (346.4 mW with the lanes against 345.5 mW)
   * - P6
     - Uncommitted pictures and flow edits stood in the working tree during
       the review.
     - minor
     - Each was committed with the run that made it.
     - none
     - done
   * - P7
     - In ``gce_top`` the link ``chain[k]`` no longer follows lane ``k``.
     - none
     - A comment at the chain declaration says so.
     - none
     - done
   * - P8
     - A design that read ``port_user`` outside ``port_valid`` would pass all
       twelve bench runs, so the testbench does not hold the rule that the
       port register is read only under ``port_valid``.
     - minor
     - Open. The testbench is locked for this release; the hold mux keeps
       the register from changing outside an accepted beat.
     - none
     - open

The second reviewer also checked and found sound: equality with ``scan_en``
at 0 (the lane order cannot be seen in the RTL, because the lanes tie their
``scan_out`` low there), reset (the output registers still take the zeroed
stage before the core reset ends, and ``accept`` is low during reset), the
AXI-Stream hold rule (``output_load`` is low exactly while ``m_axis_tvalid``
is high and ``m_axis_tready`` low), X propagation, scan shift on the routed
netlist (8 of 8 chains, unchanged lengths and polarity), scan-path timing
(``scan_out[0]`` from ``u_lane4`` at +172.7 ps, where the path from
``u_lane7`` was the top's worst at 1.0), that no script names the removed
gates, and port-register skew (17.5 ps against 40 ps).

Review of the metal-only change
===============================

Before the metal-only change was built, one reviewer who had no part in the
plan worked the change through the number format, the spare inventory, the
pipeline, the frozen check and the tests. The rows 18 to 21 keep that
review's own numbers. The built change departs from the plan in one place, so
a second reviewer, who had no part in the change, read the departure first
and then the whole gate mapping; those findings are the rows D1 to D12. The
results are those of the whole sign-off runs with ``--record`` of the four
metal-only configurations, of the metal-only stage's own checks and of
``make check-all`` on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 14 16

   * - no.
     - failing case
     - severity
     - outcome
     - covered by
     - result
   * - 18
     - The late change's build applied every patch in ``eco/``, sorted, so
       the change's patches would have entered the late change's sources:
       ``gce_lane_eco`` would compare its layout with the saturation RTL, and
       a patch sorted ahead of the late change's would fail to apply.
     - serious
     - Fixed. The late change's build names its own two patches, the
       change's patches sit in ``eco/metal/``, and ``make metal`` applies
       both sets in order to its own copy of the sources.
     - the four late-change configurations and the four metal-only ones
     - pass: the late change's sources keep their content key, and the four metal-only configurations PASS with ``--record`` (29, 29, 30 and 30 checks)
   * - 19
     - The spares fit by count but not by type and place. A NAND2 and NOR2
       build of the two ANDs uses every NAND2 and every cluster, column 0
       included, about 130 um of x1 wire from ``count_bin``.
     - serious
     - Fixed. The change is counted by type and cluster, AOI22 and OAI22
       serve as two-input gates, register outputs and the late change's AND
       of bits 27 to 30 save gates, bit 23 is left out, and the logic is
       built from columns 1 and 2 with one gate of column 3. Column 0 is
       untouched.
     - spare table (``runs/lane_metal_instances.txt``); ``frozen``
       ``base_layers``; ``slack`` at both grades
     - pass: 30 spares (9 NAND2, 8 NOR2, 5 INV, 4 AOI22, 4 OAI22) from clusters 1_0, 1_1, 2_0, 2_1 and 3_0; ``frozen`` 7 of 7 with 0 changes to the base layers; setup +154.9 ps and +41.8 ps
   * - 20
     - The router moves wires that the change does not own, and neither
       ``base_layers``, ``pins`` nor ``outline`` compares wires, while hold
       at FF has about 9 to 13 ps at either level.
     - serious
     - Fixed. The changed nets are routed alone in a scratch session where
       every other net is special wiring, their wiring is spliced back, and
       the stage compares every held net's wiring with the start and fails on
       a difference. The views and the flat timing are rebuilt from the
       changed database.
     - the stage's comparison (seen to fail on a moved wire);
       ``held-wires-metal`` with sign-off's ``nets_rerouted``; hold at FF at
       both levels and flat
     - pass: 15,688 held nets equal to the start, 63 changed nets, as sign-off's ``nets_rerouted``; the moved wire is found (1 fault); hold at FF +13.3 ps in the lane, +8.7 ps at the top, +9.2 ps flat
   * - 21
     - New taps load the late change's thinnest endpoints: ``stage_chunk[5][0]``
       and sum bits 22 to 26 feed the bin index, which ends at ``count_bin``.
     - serious
     - Fixed. Each tap is chosen by bit. Bits 24 to 26 are taken in the
       cluster beside the late change's detection, the lower bits at nets
       that feed only the chunk buffer, and the bank behind the one buffer on
       its register's output, so the bin index's nets gain no load. The slack
       at ``count_bin``, the flag registers and the new path is read before
       and after at both grades, SS and FF.
     - ``slack`` of ``gce_lane_fast_metal``; ``runs/lane_metal_slack.txt``
     - pass: ``count_bin`` +60.4 ps before and +60.0 ps after at 800 ps and SS; ``gce_lane_fast_metal`` setup +41.8 ps as before
   * - D1
     - The departure: element 1's bits 15 to 22 are read at the inputs of
       the inverters that drive the chunk buffer's write data, not at the
       write data itself.
     - none
     - Sound. Each such net is a hold buffer's output whose only other sink
       is the one inverter in front of the write-data pin, so it carries the
       complement of the stage 5 sum bit.
     - the reviewer's proof of both flags' next state against the RTL patch;
       sign-off ``equiv`` and ``rtl``
     - pass: 2,667 of 2,667 registers proved in both lane configurations
   * - D2
     - The gate mapping against the RTL patch, gate by gate, with reset and
       clear ahead of the set, bit 23 left out and the bank's polarity.
     - none
     - Proved equal by the reviewer (a miter of the flags' cones against a
       reference written from the patch, which four altered references fail).
     - sign-off ``equiv`` and ``rtl``
     - pass: as D1
   * - D3
     - As special wiring the clock trunks lose their non-default rule, so the
       scratch router put ``metal_lower_0`` 26.9 um along the clock root on
       M6 at 32 nm where the rule asks for 64. The lane's clock came 2 to
       4 ps later, and hold at FF lost 0.4 ps.
     - serious
     - Fixed. The changed nets take the trunks' rule while they are routed,
       obstructions widened by its extra spacing cover the trunks, and the
       final stage fails on any changed-net shape closer to a trunk than the
       rule asks. The registers' clock arrival moves by 0.5 ps at most now.
     - ``metal-trunk-spacing-bad`` (the plain route gives 11 such shapes);
       the slack table's clock arrival; hold at FF
     - pass: 0 shapes closer than the rule, 11 on the plain route; clock arrival +0.36 to +0.46 ps; lane hold at FF +13.3 ps
   * - D4
     - The flag path has less room than the plan's estimate of about 140 ps
       at 800 ps, because five bits of element 0 are tapped at the outputs
       of x1 inverters, which then drive the wire to column 1.
     - minor
     - Accepted. Taking those bits ahead of the inverters needs NOR gates
       that columns 1 and 2 no longer have.
     - ``slack`` of ``gce_lane_fast_metal``
     - open, accepted: +59.2 ps at 800 ps and SS in the stage's reading
   * - D5
     - The bank qualifier depends on the hold buffer of a scan link, and the
       script took the last buffer it found.
     - minor
     - Fixed. The script requires exactly one buffer on the register's
       output. In shift mode the added load only slows that link.
     - sign-off hold in shift mode
     - pass: shift hold at FF +13.3 ps in ``gce_lane_fast_metal``
   * - D6
     - Taps on bits 24 to 26 load the late change's detection into
       ``count_bin``.
     - none
     - Its setup falls by 16 to 28 ps and stays above 166 ps at 800 ps.
     - the tap table
     - pass: worst such old sink +170.8 ps
   * - D7
     - The held-wire comparison cannot see a neighbour's electrical change,
       and the splice did not check that the scratch route's vias and rules
       are the patched DEF's. The existing nets that are routed again lose
       their old wiring without comparison.
     - minor
     - The first is D3. The splice now compares both sections. The record
       marks which nets routed again are existing ones (33 of 63).
     - the stage's comparison; ``runs/lane_metal_instances.txt``
     - done
   * - D8
     - ``held-wires-metal`` expects sign-off's ``nets_rerouted`` to count the
       new nets too.
     - minor
     - Checked on the first run: sign-off counts every changed net.
     - ``held-wires-metal``
     - pass: 63 and 63
   * - D9
     - The scratch session's check and the final one have different scope,
       and neither holds other nets to the trunks' spacing.
     - none
     - The final stage's own spacing check (D3) covers it.
     - ``3_final`` log
     - pass: 0 markers and 0 shapes closer than the rule
   * - D10
     - The stage runs on six threads.
     - none
     - Kept: six threads is the lane flow's fixed count, so runs repeat.
     - none
     - none
   * - D11
     - The slack table's whole-lane lines name no endpoint and give no clock
       arrival.
     - minor
     - Fixed in part: the table gives the registers' mean and latest clock
       arrival before and after. Endpoints stay in the logs beside it.
     - ``runs/lane_metal_slack.txt``
     - done
   * - D12
     - Columns 1 and 2 have no two-input gates left.
     - none
     - Recorded. A next change takes column 0 or column 3.
     - spare table
     - done

The first reviewer also checked and found sound: the saturation condition
(bits ``[30:15]`` = 0xFEFF, either sign, the tie rounds up since bit 16 is
one), the early set at stage 5 (a bank's readout ends long before its next
chunk reaches stage 5), full scan (no register is added) and the tests (only
chunks on a clean background in every lane show the new term). Its minor
points are closed: the flag registers' setup slack is now measured before the
change (431.4 ps at 800 ps), the new rule is one more edit of the model in
the test patch, and the metal-only stage removes and replaces no filler.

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
