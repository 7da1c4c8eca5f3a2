=======================================
Speed grade 1.25 GHz: closing at 800 ps
=======================================

These runs took both levels from the 1.0 layouts, closed at 943 ps, to one
database per level closed at 800 ps. Every layout was built by ``make
lane-final top-final eco`` with the constraints at the fast grade
(``GCE_GRADE=fast``), and judged at placement, at global route and by
sign-off's timing checks on the routed database. The starting point is the
plan's reading of the 1.0 layouts at 800 ps: the lane's first-pass adder about
100 ps short, and at the top the port inputs into clock-gate enables about
-96 ps, the merge and the record-queue gate enables short.

First 800 ps layouts (d51523f)
==============================

The first run changed the constraints, loaded the SLVT libraries in every
layout session (synthesis still maps to LVT and RVT) and took the top's RTL
with the ``s_axis`` and ``m_axis`` port registers behind hold muxes instead of
clock gates. The lane closed at the first attempt, without any RTL or floorplan
change: repair swapped cells to LVT and a few to SLVT (655 of 14,988 cells,
4.4%). The lane's sign-off timing (``--only timing``) passed at every corner::

    PASS  slack        36 of 36 items passed, 82 s
    figures: period_ns=0.8 setup_slack_ns=0.041659 hold_slack_ns=0.012718

The top met setup from placement on (+40.4 ps at placement with ideal clocks,
10,996 Vt swaps in the placement repair) and its own sign-off timing passed,
with the worst setup now on the ``s_axis_tvalid`` enable path into the port
register and the worst hold at an ``s_axis_tdata`` input::

    func/SS max/setup     15.3 ps  u_ingress.port_data[151]/D <- s_axis_tvalid
    func/FF min/hold       6.2 ps  u_ingress.port_data[218]/D <- s_axis_tdata[218]
    func/SS min/hold      22.5 ps  g_column[3].u_relay_in.data_out[21]/D <- u_lane3/egress_value[21]

The old failing class, ``m_axis_tready`` into ``u_packer.u_output_gate``, no
longer exists: ``m_axis_tready`` now ends at the D pins of the output
registers, through their hold mux. Its figure on the final layout is in the
last section.

The flat timing check failed on hold at the ``s_axis`` port register::

    flat-timing-fast: func   ss     setup      33.9 ps
    flat-timing-fast: func   ff     hold       -6.9 ps
    flat-timing-fast: shift  ss     hold      -15.2 ps
    flat-timing-fast: shift  ff     hold      -11.4 ps

Every violating path ran from an ``s_axis_tdata`` pin to its port register.
The cause is the reference of the port budgets: the SDC counts them from the
mean clock arrival at the registers, and flat timing takes that mean over the
lanes' registers too, which stand about 53 ps earlier at FF than the top's own
(256.7 ps against 309.7 ps at ``port_data[218]``). The top's own hold repair,
aiming at 6 ps, could not see that.

Hold margin at the input ports
==============================

The fix is a margin in the flow rather than in the constraints: the clock tree
and global route stages of the top take the minimum input delay of the
``clk`` data inputs 30 ps below sign-off's before hold repair
(``port_hold_margin`` in ``flow/top/settings.tcl``). The rebuilt top passed
flat timing at both grades::

    flat-timing-fast:     func ss setup 33.3 ps, hold 16.5 ps SS, 9.2 ps FF; shift hold 16.5 / 9.2 ps
    flat-timing-standard: func ss setup 176.3 ps, hold 16.5 ps SS, 9.2 ps FF

The review of the RTL change found that the hold buffers that this margin puts
in front of a hold-mux register delay its enable as well, since the enable and
the data meet at one D pin. Its own timing of this layout gave +12.4 ps on
``s_axis_tvalid`` to ``port_last`` and +8.0 ps on ``m_axis_tready`` to
``m_axis_tdata[96]`` at SS. It proposed loading the ``s_axis`` port register on
every edge, since everything reads it only under ``port_valid``.

A free-running port register
============================

That RTL, with the margin kept off the two handshake inputs, gave a different
placement (+17.8 ps at placement against +40.4 ps) and a different clock tree:
the record-queue gates stood about 250 ps ahead of the ``write_row``
registers, setup at the clock tree stage was -161.6 ps on the gate enables,
global route left -92 ps after repair and a hot spot at 133% of the routing
capacity in the spine, and detailed routing still had 1,718 violations after
six iterations. The run was stopped there, and the top went back to the hold
muxes and the margin on every ``clk`` data input, which rebuilt the passing
layout byte for byte.

Final layouts and whole sign-off runs (cccd79b)
===============================================

The final databases were rebuilt by ``make lane-final top-final eco`` from
the checkout at cccd79b in an empty build folder; the lane's and the top's
DEF came out byte for byte the same as the layouts judged above. All eight
configurations then ran whole, one at a time on ten cores, with
``--record``, lanes ahead of their tops:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold SS / FF
     - power
     - IR VDD / VSS
     - wall time
   * - ``gce_lane``
     - PASS, 28 checks
     - +158.1 ps
     - +29.6 / +12.7 ps
     - 40.7 mW
     - 0.87 / 0.92%
     - 6 min 2 s
   * - ``gce_lane_fast``
     - PASS, 28 checks
     - +41.7 ps
     - +29.6 / +12.7 ps
     - 44.4 mW
     - 0.97 / 1.03%
     - 6 min 54 s
   * - ``gce_lane_eco``
     - PASS, 29 checks
     - +155.6 ps
     - +29.8 / +12.7 ps
     - 40.7 mW
     - 0.87 / 0.92%
     - 6 min 7 s
   * - ``gce_lane_fast_eco``
     - PASS, 29 checks
     - +41.8 ps
     - +29.8 / +12.7 ps
     - 44.5 mW
     - 0.97 / 1.03%
     - 6 min 6 s
   * - ``gce_top``
     - PASS, 29 checks
     - +136.1 ps
     - +24.5 / +8.7 ps
     - 346.4 mW
     - 1.06 / 1.15%
     - 30 min 48 s
   * - ``gce_top_fast``
     - PASS, 29 checks
     - +10.2 ps
     - +24.5 / +8.7 ps
     - 380.2 mW
     - 1.15 / 1.25%
     - 32 min 2 s
   * - ``gce_top_eco``
     - PASS, 30 checks
     - +136.1 ps
     - +25.0 / +8.7 ps
     - 346.7 mW
     - 1.06 / 1.15%
     - 30 min 52 s
   * - ``gce_top_fast_eco``
     - PASS, 30 checks
     - +10.2 ps
     - +25.0 / +8.7 ps
     - 380.6 mW
     - 1.16 / 1.26%
     - 29 min 24 s

The top's worst setup path at 800 ps is ``m_axis_tready`` to
``u_packer.m_axis_tdata[96]``, through the output registers' hold mux and the
hold buffers in front of it, at +10.2 ps; at FF it has +150.4 ps. The worst
hold at FF, +8.7 ps, is a scan path inside the record queue
(``stored[11]`` to the next row's SI), and at SS +24.5 ps from
``u_lane3/egress_value[21]`` into its relay. At 943 ps the worst setup path
is ``scan_in[7]`` to the CSR block's first scan flop, +136.1 ps. Each lane
counts in the top's power with the power of its own run at the same grade
(44.41 mW at 800 ps, 40.66 mW at 943 ps).

``make check-all`` on the same layouts passed its 14 checks in 24 minutes
(``runs/flat_timing_800_excerpt.txt``): flat ``func`` setup +33.3 ps at
800 ps and +176.3 ps at 943 ps, hold +16.5 ps at SS and +9.2 ps at FF at
both grades and in both modes (+17.6 ps at SS after the change), SLVT 4.37%
in the lane, 4.32% after the change and 10.25% at the top, the histogram loop
31 cycles, and every flop on a chain at both levels.
