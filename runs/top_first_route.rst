===================
Top: first route
===================

We took ``gce_top`` from its detailed placement to a routed, filled database,
a GDS and the hand-off views with ``make top-final`` on six threads. The
stages after placement are ``flow/top/8_clock_tree.tcl`` to ``11_final.tcl``,
and the whole target runs in about five minutes from the floorplan. The GDS
takes each lane from the lane's own ``final.gds`` and keeps the SRAM macros as
empty abstracts, as the lane's stream does.

Clock tree
==========

``clk`` enters at the middle of the south edge and runs up the central channel
to an input buffer at the spine's south edge. The lanes' trunk then runs to a
root at the centre of the four column taps, and on through a repeater and a
midpoint buffer on each side to the taps. Each span is 73.4 um, so the taps see
the same delay (235 to 237 ps at SS). Each tap drives the clock pins of its
upper and lower lane. These pins sit at the west end of the lanes' pin edges
(x = 6.8 um plus the lane pitch), not at their middle as the specification's
clock tree section assumes, so the taps stand at those x positions and the
root 64 um west of the die's centre.

The top's registers and clock gates get one tree from the port, built by the
tree builder (1,994 buffers, 411 to 435 ps at SS, 23 ps of skew). The stage then
measures the lanes' registers at each tap, as pin arrival plus the
``max_clock_tree_path`` of the lanes' SS view (about 220 ps), and the mean of
the top's registers, and pads the earlier side:

::

    clock tree: clk's registers and lanes padded to 498.3 ps
    clock tree: clock_register_pad, 3 pad buffers, 495.4 ps against 498.3 ps
    clock tree: clock_lane_pad0, 0 pad buffers, 495.7 ps against 498.3 ps
    clock tree: clock_lane_pad3, 0 pad buffers, 494.1 ps against 498.3 ps
    clock tree: clock_control_pad, 23 pad buffers, 491.5 ps against 498.3 ps

``clk_ctl`` gets a tree of its own for the CSR block and 23 pad buffers ahead
of it, which bring it to within 7 ps of ``clk``'s mean latency. The spine
registers are therefore not fed from the column taps as the specification
plans. The reason is in the second and third runs below.

Power grid
==========

At placement the grid had 1.6 um M8 straps every 12.5 um and 1.6 um M9 straps
every 25 um for each rail pair. M9 reads about 0.4 ohm a square, so a feed
point spreads little along it. The mesh now has a 2 um strap (the layers'
widest) of each rail every 6.25 um on both M8 and M9, which puts a third of each
layer under each rail. The M7 straps over the lanes stay as they were.

The feed points stand for the NIC's bumps. Each rail's bumps are on a 50 um
grid, VDD from (25, 25) um and VSS from (50, 25) um, and a bump of about 16 um
feeds every M9 strap of its net under it at three points along each (288 points
for VDD, 396 for VSS). ``flow/top/feed_points.py`` writes them from the final
DEF for the sign-off configuration, and ``flow/top/ir_estimate.tcl`` solves the
grid with the same points. There each lane draws the 40.6 mW of its own workload
run, and the top's cells switch at an activity of 0.2.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - M8 1.6 um / 12.5 um, M9 1.6 um / 25 um (placed layout)
     - 35.3 mV (5.04%)
     - not solved (these VSS bumps miss the grid's M9 straps)
   * - M8 and M9 2 um / 6.25 um (routed layout)
     - 0.48%
     - 0.75%

These are our own estimates, from the flow's solver with the extraction rules'
M8 and M9 resistance, and the lanes' power rests on their macros' stated power.
The sign-off figure comes from the top's workload run.

Runs
====

Run 1 was made on the top RTL before its long paths were re-pipelined, with
one register tree per column tap. Detailed routing stopped with 672 markers,
all ``RightWayOnGridOnly`` on the edge pins:

::

    violation type: RightWayOnGridOnly
        srcs: net:s_axis_tdata[0]
        bbox = (159.0240, 0.0000) - (159.0560, 0.4000) on Layer M7

The floorplan put the pins on the LEF's track offset, and the block's tracks
start 16 nm further on M6 and M7. The floorplan now takes the offset from the
block's track grid, and the route then closed with no marker. The timing and
electrical checks on it gave:

::

    FAIL  electrical   7 of 13 items passed, 734 s
            fail slew/func/SS: 10 pins over; worst scan_en_buffer_3_0/A 0.7091 ns (at most 0.32), scan_en 0.4493 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 735 s
            fail setup/func/SS: -0.14799 ns (at least 0), s_axis_tuser to u_ingress.ready_register$_DFF_P_/D; 84 of 31884 endpoints miss, by 1.797 ns in all
            fail output_setup/func/SS: -0.011494 ns (at least 0), u_lane7/scan_out[2] to scan_out[2]; 2 of 340 endpoints miss, by 0.02234 ns in all

The setup miss is the ingress ready path that the RTL change re-pipelined. The
slew misses are on the upper levels of the ``scan_en`` tree, whose root stands
at the middle of the spine while the port is on the west edge. The placement
stage had set every ``scan_en`` net ``dont_touch``, so repair never buffered
them. Only the leaf nets of the tree are held now. The clock check was stopped
after 30 minutes in its constraint audit, because the new RTL had landed.

Run 2, on the re-pipelined RTL (34,718 cells and 16,874 registers after
synthesis), kept the per-column trees. The tree builder builds the nets behind
the clock gates as trees of their own that it does not balance against the
rest, so the stage padded gated and ungated registers of each column to each
other. Hold then failed on the scan inputs of the record queue, whose chains
join flops behind different gates:

::

            0 |       0 |       0 |            0 |    +0.0% | -144.844 | -142296.225 | u_record_queue.g_bank\[15\].g_row\[23\].stored\[14\]$_DFF_P_/SI
    [INFO RSZ-9481] The rows are packed where 1541 fixes of hold want their cells: those that make way cost setup, and pass after pass is undone.
        final |      20 |   11838 |            0 |    +1.2% | -58.792 | -18420.918 | u_record_queue.g_bank\[9\].g_row\[7\].stored\[4\]$_DFF_P_/SI

About 23,000 hold buffers went in, and detailed routing reached 310,972
violations after its first pass, so we stopped it. The register tree is now one
tree from the port, which the builder balances across the gates (23 ps of
skew). In run 3 that tree had 130 mm of wire with double spacing on its upper
nets, kept to M4 to M7, and detailed routing again stood at 212,238 violations after two passes,
with the spacing rule broken at some 49,000 places. With the rule off, the
global route then stopped with 577 gcell edges short of tracks at (309, 78) um,
on the spine's south edge over the central channel, where the stream wires come
down from M7 and the new s_axis port registers sit.

Run 4 lowered the placement density from 0.60 to 0.45. The spine is about a
third full, so the cells had room to spread. The global route ended without
overflow, at 109% at its tightest, and detailed routing closed in nine
iterations.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - hold buffers (tree, global route)
     - global route
     - detailed route
   * - 1
     - first route, old RTL
     - -93.6
     - 9,831 and 6,754
     - no overflow, 117% at its tightest
     - 672 markers, then 0 with pins on track
   * - 2
     - re-pipelined RTL, ``scan_en`` repaired
     - -76.0
     - 10,434 and 12,667
     - no overflow, 141% at its tightest
     - 310,972 after the first pass, stopped
   * - 3
     - one register tree for the top
     - -76.0
     - about 10,400 and 10,700
     - 577 edges short (no wider clock spacing)
     - 212,238 after two passes, stopped (with wider spacing)
   * - 4
     - placement density 0.45
     - -36.8
     - 8,572 and 6,344
     - no overflow, 109% at its tightest
     - 0 markers

In run 4 the worst placed and routed paths run from ``u_lane7``'s scan outputs
to the ``scan_out`` pins on the west edge, some 500 um away, which have an
output budget of 377 ps in functional mode. The flow's own extraction of the
final database read -12.8 ps of setup at SS and -6.1 ps of hold at FF, both
without the driving cells of the constraints. Sign-off, with its own
extraction, read +24.9 ps of setup at SS and +6.2 ps of hold at FF in both
modes, and a VDD drop of 7.37 mV (1.05%) at 346 mW, twice our estimate. Its
lines are in ``runs/gce_top_signoff_excerpt.txt``. The structure check failed
on the AXI4-Lite address bits [1:0], write data bits 13 to 11 and the constant
read response, which now have ``[[allow]]`` entries with their reasons, and the
crossings check on 110 timed paths between ``clk`` and ``clk_ctl``, which needs
the two clocks stated as related in the configuration.

What failed or went unchecked
=============================

Some 15,000 hold buffers remain, most on scan inputs. Stitching the top's
chains again after the tree, by leaf buffer and clock gate, should remove most
of them. The ``scan_out`` paths from ``u_lane7`` cross the whole spine and need
either the lane chains to end in the western lanes or the pins near
``u_lane7``.

The specification's clock tree section still describes registers fed from the
column taps and clock pins at the middle of the lanes' pin edges. The whole sign-off
run had not finished its clock, VSS drop, DRC, mutant and level checks when this
record was written. No flat timing of the top with the lanes' netlists and
parasitics was run.
