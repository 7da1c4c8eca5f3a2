===============
Top: sign-off
===============

These runs took ``gce_top`` from its first whole sign-off run to its verdict.
Each started from the same database, rebuilt by ``make top-final``, except
where the layout changed as described below.

First whole run
===============

The first ``signoff run signoff/gce_top.toml`` ran on the layout committed as
c23104d. It passed timing at every corner in both modes, routing, LVS,
gate-level simulation, equivalence, coverage and power, and found two faults
in the configuration (``runs/gce_top_signoff_excerpt.txt``)::

    FAIL  structure    4 of 6 items passed, 49 s
            fail constant_output: 2 constant outputs not listed under [[allow]] ...: s_axil_rresp[0], s_axil_rresp[1]
            fail unread_input: 7 unread inputs not listed under [[allow]] ...: s_axil_araddr[0], ...
    FAIL  crossings    2 of 3 items passed, 152 s
            fail unlisted/func: 110 crossings with no [[crossing]] entry: ...

The read response is OKAY for every address, AXI4-Lite address bits
``[1:0]`` are ignored and no register has a writable field in bits 13 to 11
of ``s_axil_wdata``, so these got ``[[allow]]`` entries with their reasons.
``clk_ctl`` is ``clk`` divided by two outside the block with aligned rising
edges, so the two clocks are declared related, and the 110 crossings are then
timed by the SDC as synchronous paths. The run ended with the session before
clocks, ir, drc, mutants and the project checks had reported.

Checks that had not reported
============================

On the same layout and the mended configuration, ``--only`` runs gave
these lines (each in a folder of its own)::

    PASS  structure    7 of 7 items passed, 38 s
    PASS  crossings    3 of 3 items passed, 88 s
    PASS  drc          3 of 3 items passed, 1387 s
            note: the deck ran on 236 of the die's 1180 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  exceptions   3 of 3 items passed, 1648 s
    PASS  clocks       16 of 16 items passed, 1648 s
    PASS  constrained  19 of 19 items passed, 1648 s
    PASS  sdc          21 of 21 items passed, 1649 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 841 s
            fail all: 83.333 % (at least 85), 25 of 30 caught ...

``goals`` and ``record`` cannot be judged in such a run. The first needs the
bench's throughput figure and the second a row of the top in
``runs/signoff.csv``, which only a whole run with ``--record`` writes.

Mutants
=======

Of the 30 mutants over all modules, five survived the twelve bench runs:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why no run saw it
   * - ``gce_lane_histogram.sv``, bin comparison of slot 0 (lanes 6 and 7)
     - bit 6 of the bin stuck at 1, or inverted, for one bin
     - a lost or moved count never changed a threshold
   * - ``gce_top_control.sv``, drain decision
     - ``!drain_answer`` inverted, so the decision comes a cycle late
     - no beat waited at ``s_axis`` while a drain command was written
   * - ``gce_fp32_add.sv``, shift clamp
     - a shift of 30 in place of 31 for exponent differences of 32 or more
     - see below
   * - ``gce_lane.sv``, fill pair register
     - the low word is also taken on odd fill beats
     - see below
   * - ``gce_top_record_queue.sv`` (control), two write enables
     - a bank written at a row the write pointer has not reached
     - the queue never came within 16 records of full

Three runs were added from the interface document (commit be859ee):
``exact_threshold`` makes one count more or less in any bin change the
header, ``queue_full`` fills the record queue to within 16 records of full at
some 65 ring positions, and ``drain_race`` writes the drain command at every
offset from 8 cycles before to 12 cycles after the next beats are waiting.
Each was seen to fail on a copy of the RTL with its mutation made by hand.
The sign-off bench allows twelve runs, so three pairs of case runs that share
their back-pressure became joined cases. The score went to 28 of 30
(93.3%), and the control score to 100% (``--only`` run on be859ee).

The two survivors left cannot change an output, so no test can catch them.

* Shift clamp. With an exponent difference of 32 or more the aligned operand
  is zero either way, and the shifted-out bits only feed the sticky bit. The
  smaller operand is normal, because a subnormal operand counts as zero
  (interface, FP32 addition), so its hidden bit stays among the shifted-out
  bits at a shift of 30 or 31 and the sticky bit is 1 in both cases.
* Fill pair register. The low word is read only on the odd beat of a pair,
  at the same edge as the mutant would overwrite it, and every even beat
  writes it again before the next read. A core reset returns the fill slot to
  an even beat.

Neither argument was checked by a proof tool.

Scan chains stitched by clock branch
====================================

The whole run's layout carried 14,860 hold buffers, 12,489 of them on the
scan inputs of the top's own flops. The chains had been stitched by location
before the clock tree, so neighbours in a chain sat on different branches,
mostly behind different clock gates, with up to 68 ps of skew between them.
The clock tree stage now stitches chains 4 to 7 again after the tree, one
branch at a time (583 to 808 branches a chain), with the same flops and
ends. A full rebuild gives the same DEF and netlist bit for bit.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched by location (c23104d)
     - stitched by branch (46fe63f)
   * - hold buffers, all
     - 14,860
     - 3,373
   * - hold buffers on scan inputs
     - 12,489
     - 1,405
   * - hold buffers found after clock tree / after global route
     - 8,572 / 6,344
     - 1,620 / 1,777
   * - setup slack, func SS
     - +24.9 ps
     - +23.6 ps (``u_lane7/scan_out[3]`` to ``scan_out[3]``)
   * - hold slack, FF
     - +6.2 ps
     - +4.1 ps (``s_axis_tdata[202]`` to the port register)
   * - standard-cell area after global route
     - 11,345.9 um2
     - 10,456.1 um2
   * - router violations
     - 0
     - 0

Verdict
=======

The whole run with ``--record`` on 46fe63f ends in SIGNOFF PASS with 29
checks passed and frozen, antenna, rebuilt, faults and record not applicable
(``runs/gce_top_signoff_excerpt.txt``). It took 33 minutes on ten jobs, DRC
the longest at 1,967 s. The lane's whole run at the same commit, with the
same bench, also ends in SIGNOFF PASS (``runs/gce_lane_signoff_excerpt.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - top
   * - setup slack, func, SS / TT / FF
     - +23.6 / +145.2 / +215.0 ps
   * - hold slack, func and shift, SS / TT / FF
     - +21.6 / +14.4 / +4.1 ps
   * - setup slack, shift, SS
     - +251.8 ps
   * - static IR drop, VDD / VSS (limit 2%)
     - 1.05% / 1.15%
   * - power of the workload run, TT
     - 345.5 mW, 324.5 mW of it in the lanes
   * - mutants, all / control
     - 93.3% / 100%
   * - coverage, lines / branches
     - 100% / 99.7%
   * - clock latency, skew, port skew (SS)
     - 490 ps, 37 ps, 16 ps

The project's own checks (``make check-all``) pass on the same layout, and
the flat timing of both levels gives +22.8 ps of setup (func, SS) and +2.5 ps
of hold at worst (shift, SS, from ``scan_in[5]``) (``runs/flat_timing_excerpt.txt``).

Two review runs with ``--seed 2`` on the same layout drew other samples.
DRC on another 236 windows passed (``PASS drc 3 of 3 items passed, 1316 s``),
and another draw of mutants passed too (all and control), with two survivors
that cannot change an output of the frozen design: the merge's flag register
inverted where it feeds itself, whose value reaches the header only through
the spare bits that every lane holds at 0, and the chunk buffer's read enable
held at 1, whose extra reads are never used.

Two points are left as they are. The hold margin is small at FF (+4.1 ps,
from an input port) and in the flat timing (+2.5 ps). The DRC deck ran on 236
of the die's 1,180 windows, which the command draws, so the rest of the die
was not checked by it.
