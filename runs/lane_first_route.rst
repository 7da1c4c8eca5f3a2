=====================
Lane: first route
=====================

We took ``gce_lane`` from its detailed placement to a routed, filled
database, a GDS and the hand-off views with ``make lane-final``, which runs in
about 50 s from the floorplan on six threads, and ran the whole sign-off on the
result five times with ``-j 6``. A run took about 6 minutes while the bench
could not start, and 11 minutes once it could.

What was built
==============

The clock tree has 2,673 sinks and 217 LVT buffers. At SS its latency is 212
to 218 ps at the registers and its own skew is 7 ps, against a bound of
20 ps. The six macro clock pins are taken off the clock net before the tree
is built. Each macro then gets a leaf buffer of its own beside its pins, fed
from the net above the nearest ungated register leaf, so the macros are
clocked with the registers around them. After the tree the SDC is read again,
so the port budgets count from the tree's mean arrival, and setup and hold are
repaired at SS and FF with ``scan_en`` left free, because shift mode is
signed off for hold too.

Global routing ends with no overflow. Total usage is 13% and the fullest
layer is M4 at 19%. The tightest gcells lie over the south edge of residual
macro 2, near (91, 30) um, at 117% of what detailed routing can fill over
0.9% of the die. The pin edge does not appear among them. Detailed routing
reached 0 violations after six iterations, and every row was then filled
with plain filler cells (101,980 of them).

Runs
====

The first whole run failed two layout-side checks besides the bench groups:

::

    FAIL  structure    6 of 7 items passed, 25 s
            fail listed: 1 [[allow]] names that match no finding: constant_output histogram_spare
    FAIL  electrical   12 of 13 items passed, 61 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The spare histogram bit is driven by a kept scan register, so the final
netlist has no constant output for that entry to cover. We removed the
``[[allow]]`` entry from the lane's sign-off configuration.

The scan stitch connected each ``scan_out`` port straight to the output of
the last flop of its chain, which also feeds logic. Repair happened to buffer
the other three chains. The stitch stage now places a ``BUFx2`` between each
chain end and its port.

The second run passed every layout, timing and deck check, with hold at FF
down to 5.0 ps. Routing and extraction had taken about 5 ps of the 10 ps
repair margin, and flat timing at the top can read hold inside a block a few
ps worse than the block alone. We raised the hold margin of both repairs to
16 ps. The third run kept the same passes with 11.7 ps of hold, for 55 um2
more cells:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - cell area (um2)
     - failing outside the bench groups
   * - 1
     - first route, hold margin 10 ps
     - 50.9
     - 5.2
     - 2,093.7
     - structure, electrical
   * - 2
     - ``[[allow]]`` removed, scan output buffers
     - 69.0
     - 5.0
     - 2,094.7
     - none
   * - 3
     - hold margin 16 ps
     - 62.2
     - 11.7
     - 2,149.5
     - none

Slack of the third run, in ps, is the same in both modes for hold:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func
     - setup, shift
     - hold
   * - SS
     - 62.2
     - 1,779.9
     - 36.7
   * - TT
     - 220.5
     - 1,843.3
     - 21.7
   * - FF
     - 252.3
     - 1,875.1
     - 11.7

The worst setup path runs from the residual read data register
``u_residual.read_data[28]`` into the FP32 adder's alignment shift. The worst
hold path at FF runs from ``egress_ready`` into ``egress_allowed``. Clock skew
is 18 ps, skew at the port registers 6 ps and the largest clock slew 30 ps.
TNS is 0 at every corner.

What failed or went unchecked
=============================

In the first three runs every function check, and power and IR drop with
them, stopped at the bench's file list, which named a file that was not in
the tree at the time. The fourth run, on the same layout as the third, had a
bench that started but failed its clustered test (ingress rate 15.984, below
16) and the gate simulation from an all-ones start (an assertion in the chunk
buffer model). Both failed alike on the synthesized and the final netlist, so
neither came from the layout. Power and IR drop passed there.

The fifth run, on the same layout with the finished bench and the RTL's
assertion changes (synthesis gave the same netlist, and the final DEF and GDS
came out bit for bit the same), passed every check:

::

    PASS  bench        15 of 15 items passed, 241 s
    PASS  power        3 of 3 items passed, 485 s
    PASS  gatesim      24 of 24 items passed, 589 s
    PASS  drc          3 of 3 items passed, 590 s
    PASS  ir           2 of 2 items passed, 634 s
    SIGNOFF PASS gce_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The workload gives 40.6 mW, of which the macros take 36.8 mW, and a static
drop of 6.46 mV (0.92%) against the lane's 1% share. That leaves little room,
and the figure rests on the macros' stated power.

Timing through the SRAM macros rests on their typical-only views and is an
estimate. The ASAP7 DRC ran on 36 of the die's 98 windows. The congestion was
judged from the global router's report and the routed picture, because the
heat map of the picture tool stays empty when it is given the saved routing
guides. Flat timing of the lane inside the top has not been run.
