==================================
Late change: non-finite sums (ECO)
==================================

The late change makes the lane drop non-finite sums: such a sum is not
counted, not sent, leaves a residual of +0, and raises its chunk's flag in
header bit ``[80]`` through the histogram's spare bit (*bannu-gce interface*,
Non-finite sums after the late change). ``make eco`` builds it from the frozen
lane database of 46fe63f, and the specification's Late change section
describes the logic.

The patch and the gates
=======================

The first version of the RTL patch wrote back the rounding path's residual for
a non-finite sum, relying on the adder to give only infinities and the
canonical NaN, whose low half is zero, so that the residual came out +0.
Written as gates, the change cleared the ``write_data`` inputs instead. The
equivalence proof of the gates against that RTL failed, because the chunk
buffer macro is a free input to the proof and can return a NaN with a payload
in its low half::

    Verdict: NOT-EQUIVALENT (exit 1)
    the designs differ at u_residual.g_macro[0].u_sram.u_macro.wd_in[63] in frame 6

The RTL now says +0 for a non-finite sum outright, which is what the interface
asks for, and the same proof passes. The script adds 133 cells, the two flag
flops among them, and moves the inputs of 81 registers (14 ``count_bin``, 2
``egress_valid``, 64 ``write_data`` and ``histogram_spare``). Placement and
repair then add the buffers. The frozen cells are locked and untouchable
throughout, so none of them is moved, resized or removed.
``runs/lane_eco_instances.txt``, written by ``make eco-record`` from the
ECO's own lists, gives every added cell with its place and every input that
the change connects.

Scan
====

In the first version (4bace59) the two flag flops were plain flops on no
chain, so the changed lane was not full scan. The scan-shift check did not
see it, because it traced the chains and never counted the flops left off
them. It now counts every flop of the netlist, and on the changed lane's
netlist of 4bace59 it fails, naming the two flag flops.

The script now builds the flags as scan flops (``SDFHx1``, the twin of the
plain flop it used) and puts each one into the chain link that its place
lengthens least. Both are placed beside ``u_histogram.histogram_spare``, so
both go into the link that fed that flop's scan input, which came from a hold
buffer of the frozen tree::

    eco: scan: eco_nonfinite_0 goes in ahead of u_histogram.histogram_spare$_DFF_P_, on link net2028 (0.0 um more wire)
    eco: scan: eco_nonfinite_1 goes in ahead of u_histogram.histogram_spare$_DFF_P_, on link eco_nonfinite_0_low (0.0 um more wire)

That chain grows by two flops. The scan ports and the number of chains stay
as frozen, and the three changed scan inputs are in the instance list.

The test patch gives the model the new rules and adds a case part,
``nonfinite``, as the third part of the ``kvalues_fp_edges`` run. It has the
five kinds of non-finite sum (both infinities, NaN from a NaN residual,
opposite infinities and overflow of two finite operands) in every lane, slot
and position of the chunk, chunks with none right after flagged ones, ``k`` of
0 and 1,024, and ``k`` set so that a counted non-finite sum would change the
header's count or move the threshold, with a drain that reads every +0
residual back. On the frozen RTL that run fails (the first error: count 1,024
with no flag where 1,023 with the flag is expected), and on the changed RTL
all twelve runs pass.

Results
=======

The first version of the change signed off at both levels at commit 4bace59,
with the flag flops off the chains. With them on the chains, both whole runs
after the change end in SIGNOFF PASS in the release run at commit dc234ec
(``runs/release.rst``, ``runs/gce_lane_eco_signoff_excerpt.txt``,
``runs/gce_top_eco_signoff_excerpt.txt``), as they did in the recording runs
before it. The lane's ``frozen`` check finds no port, pin, pin order, outline
or placement change and no moved, resized or removed cell, with the two flag
flops the only new clock sinks. The top's netlist is unchanged against the
frozen one.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, frozen
     - lane, 4bace59
     - lane, dc234ec
     - top, frozen
     - top, dc234ec
   * - cells added
     -
     - 178
     - 175
     -
     - 0
   * - setup slack, func SS
     - +62.2 ps
     - +61.6 ps
     - +61.7 ps
     - +23.6 ps
     - +22.3 ps
   * - hold slack, FF
     - +11.7 ps
     - +11.1 ps
     - +10.4 ps
     - +4.1 ps
     - +4.1 ps
   * - standard-cell area
     - 2,149.5 um2
     - 2,165.0 um2
     - 2,164.9 um2
     - 10,456.1 um2
     - 10,456.1 um2
   * - IR drop, worst rail
     - 0.92%
     - 0.92%
     - 0.92%
     - 1.15%
     - 1.15%
   * - power of the workload
     - 40.6 mW
     - 40.6 mW
     - 40.6 mW
     - 345.5 mW
     - 345.8 mW
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - 96.7%, 95%
     - 93.3%, 100%
     - 93.3%, 100%

The worst setup path of the top after the change runs from ``u_lane7``'s
``scan_out[3]`` to the top's ``scan_out[3]`` port, as in the frozen top,
with 1.3 ps less slack than there and 0.7 ps less than at 4bace59. It passes
through the changed lane's timing view, and we did not trace the difference
further. The flat timing of the top with the changed lanes passes with
+20.1 ps of setup (func, SS) and +3.0 ps of hold at worst (shift, SS), with
every register timed in both modes (``runs/flat_timing_excerpt.txt``). The
whole ECO, from the frozen lane database to the top's views, takes under a
minute.

Every project check runs on the changed design too (the ``-eco`` checks of
``make check-all``): reset, scan shift with every flop counted, SLVT share,
histogram loop and flat timing. All pass in the release run.
