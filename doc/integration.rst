============================
bannu-gce integration notes
============================

bannu-gce is handed over as one hard block, ``gce_top``, of 583.092 x
199.260 um, in two speed grades on one layout: 1.06 GHz (``clk`` 943 ps) and
1.25 GHz (``clk`` 800 ps). It contains eight placements of the hardened lane ``gce_lane``
(135.54 x 67.77 um) in two rows of four, with the top logic in a spine
between them. The NIC sees only the top's ports. The lane's views are handed
over as well, because flat timing of the block reads them. What is seen at
the ports and registers is defined in *bannu-gce interface*, and these notes
add what chip integration needs beyond it.

Hand-off
========

``make handoff`` gathers what chip integration takes into ``build/handoff/``,
in one folder for each level of each design. ``lane`` and ``top`` hold the
frozen design, ``lane_eco`` and ``top_eco`` the design after the late change,
and ``lane_metal`` and ``top_metal`` the design after the metal-only change.
The target first builds every layout and view that is missing or out of
date. ``make handoff-frozen``, ``make handoff-eco`` and ``make handoff-metal``
gather the two folders of one design only.

.. list-table::
   :header-rows: 1

   * - view
     - ``lane``, ``lane_eco``, ``lane_metal``
     - ``top``, ``top_eco``, ``top_metal``
   * - layout database, DEF and the router's own database
     - ``gce_lane.def``, ``gce_lane.odb``
     - ``gce_top.def``, ``gce_top.odb``
   * - GDS
     - ``gce_lane.gds``
     - ``gce_top.gds``, with the lane's GDS merged in
   * - LEF abstract
     - ``gce_lane.lef``
     - ``gce_top.lef``
   * - Liberty, SS, TT and FF
     - ``gce_lane_ss.lib``, ``gce_lane_tt.lib``, ``gce_lane_ff.lib``
     - ``gce_top_ss.lib``, ``gce_top_tt.lib``, ``gce_top_ff.lib``
   * - netlist
     - ``gce_lane.v``
     - ``gce_top.v``
   * - SPEF, SS, TT and FF
     - ``gce_lane_ss.spef``, ``gce_lane_tt.spef``, ``gce_lane_ff.spef``
     - ``gce_top_ss.spef``, ``gce_top_tt.spef``, ``gce_top_ff.spef``
   * - SDC, functional mode at 1.06 GHz and at 1.25 GHz, and shift mode
     - ``gce_lane_func.sdc``, ``gce_lane_func_fast.sdc``, ``gce_lane_shift.sdc``
     - ``gce_top_func.sdc``, ``gce_top_func_fast.sdc``, ``gce_top_shift.sdc``
   * - signal pins in order
     - ``gce_lane_pins.csv``
     - ``gce_top_pins.csv``
   * - flat timing reports, both modes at SS and FF, at each grade
     -
     - ``timing/standard/*.rpt`` (943 ps) and ``timing/fast/*.rpt`` (800 ps),
       each with ``func_ss``, ``func_ff``, ``shift_ss`` and ``shift_ff``
   * - file list
     - ``MANIFEST.txt``
     - ``MANIFEST.txt``

Each Liberty view is a timing model of the routed block at one corner, made
with its extracted parasitics and without an input driving cell. The SRAM
macros inside the lane have one typical Liberty view only (see *Estimates*).
Each SDC holds one mode's constraints as written from the routed block, with
propagated clocks and every port delay referred to the clock pin nearest the
mean clock arrival (see *Port budgets*). The two functional SDCs differ in
their periods alone, and shift mode is the same at both grades.

The pin lists are read from the final DEF. They have one row for each signal
pin with its edge, its place in the order along that edge, its direction and
layer, and the centre and size of its shape in um from the die's lower left
corner. The order runs west to east along the south edge and north to south
along the west edge. The supply pins are the straps described in *Power* and
are not listed. A line of the DEF's pin section that is not recognized stops
the hand-off.

The timing reports are those of flat timing across both levels, the top with
its eight lanes and their parasitics. ``make check-flat-timing-standard`` and
``make check-flat-timing-fast`` write them for the frozen design at each
grade, ``make check-flat-timing-eco-standard`` and
``make check-flat-timing-eco-fast`` for the design after the late change, and
``make check-flat-timing-metal-standard`` and
``make check-flat-timing-metal-fast`` for the design after the metal-only
change. These must run
before the hand-off, which only collects their reports.
The hand-off stops when a mode or corner has no report, or when the reports
are older than the netlists that they timed.

Every ``MANIFEST.txt`` lists the files of its folder with their size in bytes
and SHA-256, and ``build/handoff/MANIFEST.txt`` lists every file of the six
folders, their manifests included. A missing input always stops the hand-off.

The late change leaves the top's layout as it was. ``top_eco`` therefore takes
its LEF, netlist and SDCs from the frozen top, and its GDS, Liberty and
SPEF from the top with the changed lane merged in and timed with the changed
lane's views. The changed lane's LEF and pin list equal the frozen lane's,
because the change kept the outline, the pins and the macro placement. The
same holds for ``top_metal``, whose GDS, Liberty and SPEF take the lane
changed in metal. That lane keeps every cell of the late change's lane in its
place, so its LEF and pin list are the late change's too.

Pins
====

Top
---

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - order
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - south, west half, ending about 5 um west of ``clk``
     - M7
     - west to east in this order, each bus from bit 0
   * - ``clk``
     - south, at the centre (x = 291.600 um)
     - M7
     -
   * - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tkeep``, ``m_axis_tdata``
     - south, east half, starting about 4 um east of ``clk``
     - M7
     - west to east in this order, each bus from bit 0
   * - ``clk_ctl``, ``s_axil_aresetn``, the AXI4-Lite ports, ``rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - west, within the spine
     - M6
     - north to south in this order

The stream pins stand 0.384 um apart on M7 tracks, and a pin that would fall
under one of the top's M7 power straps moves to the next free track. The
handshakes therefore sit next to ``clk`` and the data buses run outwards from
it. Every pin is 0.4 um long and sits on the die edge. The pin list of the
hand-off gives the position of each one.

Lane
----

The lane's 180 pins sit on its south long edge on M5, 0.72 um apart, in the
order of the lane port table of *bannu-gce interface* (Lane ports) from west
to east, each bus from bit 0. ``clk`` and ``reset`` are the two westmost
pins. The order is the same in all eight placements, because the lower row is
mirrored about the x axis only, and every pin edge faces the spine. Column c
holds ``u_lane(c)`` above the spine and ``u_lane(c+4)`` below it. The channels
between lanes are 11.34 um and hold no cells.

Clocks
======

``clk`` (943 ps, or 800 ps at 1.25 GHz) enters at the centre of the south
edge and clocks the lanes and all top logic except the CSR block. ``clk_ctl``
(1,886 ps, or 1,600 ps) enters on the west edge and clocks only the CSR block and the AXI4-Lite interface. The NIC
must derive ``clk_ctl`` from ``clk`` by dividing by two with their rising
edges aligned at the block's pins, because every crossing between the two is a
plain timed path with no synchronizer. There are no asynchronous clocks.

Port budgets
============

The port delays of *bannu-gce interface* (Timing at the ports) count from the
mean clock arrival at the block's port registers, not from the clock pin. The
NIC must therefore balance its own registers against the block's clock
latency at those registers, for each clock. The table gives that arrival in
the released top, the layout built at cccd79b, as the sign-off command's
clocks check measured it at both grades (``gce_top`` and ``gce_top_fast``,
``runs/top_clock_arrival_excerpt.txt``). The two grades share the layout and
the corners, so the figures are the same at both. The port registers of each
clock lie within 16 ps of its mean.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - SS
     - TT
     - FF
   * - ``clk``
     - 562
     - 505.6 ps
     - 368.1 ps
     - 290.0 ps
   * - ``clk_ctl``
     - 119
     - 559.0 ps
     - 403.2 ps
     - 310.9 ps

Inside the block the lanes' port budgets count in the same way. The
lane takes 40% of the period on its side of the pin and the top 60% (377.2 and
565.8 ps at 943 ps, 320 and 480 ps at 800 ps).

The table gives the largest input or output delay of every port group. In
functional mode ``clk`` has a period of 943 ps and ``clk_ctl`` 1,886 ps at
1.06 GHz, and 800 ps and 1,600 ps at 1.25 GHz. In shift mode both run at
5,000 ps at either grade. The neighbours' delays (380, 425 and 850 ps) are the
same at both grades. Those given as a share follow the period. Every minimum delay is 0. ``scan_en`` is held
at 0 in functional mode and at 1 in shift mode, so it has no delay, and
neither do the clocks.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - direction
     - clock
     - functional
     - shift
   * - lane
     - every input except ``clk`` and ``scan_en``
     - in
     - ``clk``
     - 60%: 565.8 ps, or 480 ps
     - 3,000 ps
   * - lane
     - every output
     - out
     - ``clk``
     - 60%: 565.8 ps, or 480 ps
     - 3,000 ps
   * - top
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - ``clk``
     - 380 ps
     - 2,000 ps
   * - top
     - ``s_axis_tready``
     - out
     - ``clk``
     - 380 ps
     - 2,000 ps
   * - top
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - ``clk``
     - 425 ps
     - 2,000 ps
   * - top
     - ``m_axis_tready``
     - in
     - ``clk``
     - 425 ps
     - 2,000 ps
   * - top
     - the AXI4-Lite inputs and ``s_axil_aresetn``
     - in
     - ``clk_ctl``
     - 850 ps
     - 2,000 ps
   * - top
     - the AXI4-Lite outputs
     - out
     - ``clk_ctl``
     - 850 ps
     - 2,000 ps
   * - top
     - ``scan_in``
     - in
     - ``clk``
     - 40%: 377.2 ps, or 320 ps
     - 2,000 ps
   * - top
     - ``scan_out``
     - out
     - ``clk``
     - 40%: 377.2 ps, or 320 ps
     - 2,000 ps
   * - top
     - ``rst_n``
     - in
     - ``clk``
     - at most one period (943 ps, or 800 ps) from the pin to the
       synchronizer, whatever the clock latency, with no hold check
     - at most 5,000 ps, with no hold check

Power
=====

The block's supply pins are the straps of an M8 and M9 mesh, with a 2 um strap
of each net every 6.25 um on both layers. Below the mesh, M7 strap pairs at a
pitch of 5.44 um cross the whole die and meet the lanes' M6 supply pins. The
static IR drop analysis feeds the block at points on its M9 straps on a 50 um
grid, which stand for the NIC's upper grid. The NIC's grid must deliver the
supply at those points, because the 3% per rail is spent inside the block.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3% per rail at 1.06 GHz
     - at 1.25 GHz
     - measured from
   * - top
     - 2% (14.0 mV at 0.7 V)
     - 1.8% (12.6 mV)
     - the M9 feed points down to the lane pins
   * - lane
     - 1% (7.0 mV)
     - 1.2% (8.4 mV)
     - the lane's M6 supply pins down

The analysis counts 4 mW for each fakeram_256x64 and 3 mW for each
fakeregfile_128x64, or 19 mW for the five macros of a lane, and reads the
drop at the typical corner (0.7 V). The whole sign-off runs of the layouts
built at cccd79b give:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz
     - 1.25 GHz
   * - lane, workload power
     - 40.7 mW
     - 44.4 mW
   * - lane, drop VDD / VSS
     - 0.87 / 0.92%
     - 0.97 / 1.03%
   * - top with eight lanes, workload power
     - 346.4 mW
     - 380.2 mW
   * - top, drop VDD / VSS
     - 1.06 / 1.15%
     - 1.15 / 1.25%
   * - both levels, worst rail (VSS)
     - 2.07%
     - 2.28%

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - assertion and release
   * - ``rst_n``, core
     - ``clk``
     - 8 ``clk`` cycles
     - may assert at any time, synchronized inside
   * - ``s_axil_aresetn``, AXI4-Lite
     - ``clk_ctl``
     - 2 ``clk_ctl`` cycles
     - asserted and released on ``clk_ctl`` rising edges

Either reset may be applied alone, and their order of release is free. A
core reset leaves the CSR registers and the AXI4-Lite interface running, and
an AXI4-Lite reset leaves the core running. The residual memories are not
cleared by either, so the NIC must fill a tile's residuals after power-up and
after every core reset before it sends gradients.

Scan
====

Scan is full, in eight chains, with ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]`` on the west edge. ``scan_en`` high shifts every chain, and
it must be held low in functional mode. Both clocks run at 200 MHz during
shift, with aligned rising edges.

.. list-table::
   :header-rows: 1

   * - chains
     - contents
     - flops per chain
   * - 0 to 3
     - lane chains 0 to 3 in series, in the order ``u_lane0`` to ``u_lane3``,
       then ``u_lane7`` to ``u_lane4``
     - 5,328, 5,328, 5,328, 5,336
   * - 4 to 6
     - the top's ``clk`` flops
     - 5,585, 5,585, 5,585
   * - 7
     - the top's ``clk_ctl`` flops
     - 119

After the late change chain 3 holds 5,352 flops, because each lane's chain 3
takes the two flag flops of the change. Each lane also holds eight spare
flops on no chain, with their inputs tied and their outputs open. The
metal-only change adds no register and uses no spare flop, so the chains stay
as after the late change.

ASAP7 scan flops have only an inverted output, so a chain inverts its data
when its flops and inverters together are odd in number. The test program
must take each chain's polarity from the final netlist.

Estimates
=========

These figures rest on estimates and must be treated as such.

* Timing through the SRAM macros, whose views are abstract and typical only.
  Sign-off derates them by 10% each way. The lane's worst setup path starts at
  the residual read data register.
* The lane's power, of which the macros take 36.8 mW of 40.7 mW at 1.06 GHz
  and 39.9 mW of 44.4 mW at 1.25 GHz by their Liberty power, and the IR drop, which counts the macros at the assumed 4 mW
  and 3 mW.
* The NIC's supply, which the M9 feed points on a 50 um grid stand for.

Both levels were signed off at 943 ps at commit 46fe63f (*Top: sign-off*).
The layouts built at cccd79b, closed at 800 ps, pass all eight whole sign-off
runs, both grades before and after the late change, and the flat timing of
the top with its eight lanes passes at both grades (*Speed grade 1.25 GHz:
closing at 800 ps*). After the metal-only change both levels pass their whole
sign-off runs at both grades at 545030c, and so does the flat timing
(*Metal-only change: saturating sums on spare cells*). The release run of
commit 2454477 passed all twelve configurations under the release bars and
gathered the hand-off described here (*Release 1.2: the run*).
