==================================================
Metal-only change: saturating sums on spare cells
==================================================

The metal-only change makes header bit ``[80]`` also rise for a saturating
sum (*bannu-gce interface*, Saturating sums after the metal-only change). It
is built by ``make metal`` on the late change's routed lane
(``build/eco/lane/final.odb``, DEF sha256 587d9437), with 30 of the lane's 80
spare gates and no cell added, removed, moved or resized. The specification's
section *Metal-only change* gives the mapping, the budgets and the routing
method. These runs took it from the first mapping to the layout that the
four configurations sign off.

Mapping
=======

The first mapping used 31 spares. Its flag path kept +41.1 ps at 800 ps and
SS by the stage's own reading (``flow/metal/slack.tcl``, one corner a session
with the views' SPEF), worst through ``eco_first_high_b_1``, whose AND4 now
drove a NAND2 in the cluster 12 um below it::

    0.0   712.3 ^ eco_first_high_b_1/Y (AND4x1_ASAP7_75t_L)
   27.3   739.6 v spare_2_0_0/Y (NAND2x1_ASAP7_75t_L)
   ...
          41.1   slack (MET)

Both high-bit NANDs then moved into the cluster beside
``eco_first_high_b_j``, and the merge of both elements into cluster 2_1. The
worst path moved to element 0's bit 20 at +37.9 ps. That bit's write data is
driven by an x1 inverter, and taking it ahead of the inverter needs NOR gates
that columns 1 and 2 no longer have, so that stayed.

The first mapping also took the bank qualifier through the BUFx4 of cluster
1_0, on the bank register's QN. That net feeds the bin index, and routed again
it cost its old sinks 11 ps (+71.4 ps to +60.2 ps at the bin index's AO33).
The register's QN also drives one hold buffer of its scan link, and the bank
is now taken behind that buffer, so the bin index's net keeps its wiring.

Clock trunk spacing
===================

The review of the built change (*bannu-gce design review*, row D3) found that
the scratch session, which holds every unchanged net as special wiring, drops
the clock trunks' non-default rule. The router then put ``metal_lower_0``
26.9 um along ``clknet_0_clk`` on M6 at 32 nm, where the rule asks for 64,
and the lane's clock came 2 to 4 ps later, with 0.4 ps of hold lost at FF.

Obstructions over the trunks widened by the rule's extra spacing alone gave
978 markers, nearly all between the trunks' own special shapes and the
obstructions over them. Giving the changed nets the trunks' rule alone left 5
shapes of ``net3165`` at a pin access 18 to 34 nm from ``clknet_leaf_0_clk``
(the rule asks for 36). Both together route with no marker on a changed net,
and the 1,006 markers between held shapes and the obstructions exist only in
the scratch session. The final stage now checks the spacing on the real
layout and fails on the router's plain route (``make
metal-trunk-spacing-bad``, 11 shapes). With the fix the registers' clock
arrives 0.36 to 0.46 ps later, the hold at FF of the whole lane moves from
13.4 to 13.2 ps in the stage's reading, and the flag path keeps +59.2 ps,
because the spaced wires couple less.

Before and after
================

The stage's reading on the late change's database and on the changed one
(``runs/lane_metal_slack.txt``), slack in ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - grade, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``count_bin``
     - 800 ps, SS
     - 60.4
     - 60.0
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
     - FF
     - 599.3
     - 408.4
     - 44.9
     - 45.2
   * - chunk buffer write data
     - 800 ps
     - 351.9
     - 342.1
     - 35.7
     - 44.9
   * - whole lane
     - 800 ps, SS; FF
     - 34.4
     - 34.4
     - 13.4
     - 13.2

The change takes 30 spares (9 NAND2, 8 NOR2, 5 INV, 4 AOI22, 4 OAI22) from
clusters 1_0, 1_1, 2_0, 2_1 and 3_0. It leaves 50 gates and all 8 flops,
column 0 whole and column 3 but one NAND2 (``runs/lane_metal_instances.txt``). It routes 63
nets again, 33 of them the late change's, and their wire grows from 442 um to
2,026 um. The held-wire comparison finds all 15,688 other nets equal to the
start.

Tests
=====

The first sign-off runs of the lane left a new mutant alive: the early set
qualified by ``stage_valid[4]`` in place of ``stage_valid[5]`` (28 of 30
caught). The two differ only at the end of a run of beats, and every flagged
chunk whose saturating sum had no beat behind it held other saturating sums
too. The test patch now ends the saturating part's tile with a chunk whose
only saturating sum is at the tile's last beat, and the generator asserts that
layout. On the mutated RTL ``kvalues_fp_edges`` then fails on every seed tried
(1 to 4) at that chunk's header, and the unmutated RTL passes. The records
below are those of the patch after this change.

Sign-off and checks
===================

The four configurations ran as whole runs with ``--record``, one at a time on
ten cores, at 545030c's sources and layouts (``runs/metal_signoff_excerpt.txt``)::

    SIGNOFF PASS gce_lane_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gce_lane_fast_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gce_top_fast_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS gce_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - late change, 800 ps
     - metal-only change, 800 ps
     - late change, 943 ps
     - metal-only change, 943 ps
   * - lane setup at SS
     - +41.8 ps
     - +41.8 ps
     - +155.6 ps
     - +154.9 ps
   * - lane hold at SS, FF
     - +29.8 ps, +12.7 ps
     - +29.5 ps, +13.3 ps
     - same
     - same
   * - top setup at SS
     - +10.2 ps
     - +10.2 ps
     - +136.1 ps
     - +136.1 ps
   * - top hold at SS, FF
     - +25.0 ps, +8.7 ps
     - +25.4 ps, +8.7 ps
     - same
     - same
   * - lane mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 95%
     - same
     - same

``frozen`` finds 0 changes in ports, pins, pin order, outline, base layers,
placement and clock tree, the goals hold cells added, removed, moved and
resized at 0, and sign-off counts 63 rerouted nets, as the stage does. The
sign-off DRC deck checks 36 of the lane's 98 windows a run. Three more draws
on ``gce_lane_metal`` (``--only drc --seed`` 3, 4 and 5) were clean too.

The seven project checks of the changed design, run one by one
(``make check-NAME``) on the same build, pass: flat timing at 800 ps (``func`` setup +33.3 ps, hold +18.1 ps SS and
+9.2 ps FF in both modes) and at 943 ps (+176.3 ps, same hold), the
four-state reset check (0 samples), scan shift (4 and 8 chains, 0 flops on no
chain), the SLVT share (4.32% and 10.25%), the histogram loop (31 cycles) and
the held-wire comparison with sign-off's count (0 faults). Its bad inputs for
the held wires and for the trunks' spacing fail as they must.

Release run: a first ``make -k signoff handoff`` in a fresh clone of 545030c
with an empty build folder rebuilt the same final DEFs as the build above,
byte for byte (lane ece66a1b, top d8a3c170, late change 587d9437,
metal-only change d52a875a, by SHA-256), and passed its first seven
sign-off runs under the release bars, but was stopped by the end of its
session before the metal-only configurations and has no verdict. The
release run of commit 2454477 (documents and records added since 545030c)
rebuilt the same four DEFs and passed all twelve configurations, the four
metal-only ones included, under the release bars, with every figure equal
to the records above (*Release 1.2: the run*).

Not run here: a separate sign-off run of the IR drop at an early
placement, since the change moves no cell and the lane's drop is unchanged
(0.97% and 1.03% at 800 ps).
