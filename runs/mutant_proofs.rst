=====================================
Top: proofs for two surviving mutants
=====================================

The top's mutation run left two mutants alive that no testbench run can
catch, with an argument for each in the sign-off record (Top: sign-off,
Mutants). We have now proved both arguments. Each mutant changes the value of
one register and no output, so a proof that pairs registers one to one has to
fail at that register. Each proof therefore leaves the changed register
unpaired and shows by induction that the difference never reaches an output.
``make mutant-proofs`` runs them all in about nine and a half minutes on four
threads. The commands, exit codes and log tails are in
``tools/logs/mutant_proofs.txt``.

.. list-table::
   :header-rows: 1

   * - mutant
     - mutated line
     - unit of the proof
     - verdict
   * - 21
     - ``rtl/gce_fp32_add.sv:76``, ``? 5'd31 :`` made ``? 5'd30 :``
       (the clamp of ``shift_1``)
     - ``gce_fp32_add``
     - equivalent, from the third clock edge after any power-up
   * - 24
     - ``rtl/gce_lane.sv:132``, ``!fill_slot[0]`` made ``1'b1``
       (``fill_low`` is loaded on every fill beat)
     - ``gce_lane``, every register but ``fill_slot`` and ``fill_low``
       paired with its namesake
     - equivalent under the fill rule, and not without it

A script makes each mutated copy from ``rtl/`` in ``build/proofs``. It
changes exactly the one line and stops if that line no longer holds the
text above.

Shift clamp (21)
================

Claim. The frozen and the mutated adder, each starting from any register
contents, give the same ``sum`` at every edge from the third on. There are no
assumptions, because the adder has no reset and no other inputs than its two
operands. The module is the unit, so the proof covers every instance
(``u_lane5.g_first_pass[1].u_add`` is one of 16).

The argument holds as written. With an exponent difference of 32 or more,
the smaller mantissa is either 0 or has its hidden bit set. At a shift of 30
or 31 it lies wholly below the aligned operand, so the aligned operand is 0,
and the sticky bit is 1 exactly when the mantissa is not 0.

The equivalence checker was tried first, against a netlist of the mutated
copy that the checker had proved equal to that copy:

.. list-table::
   :header-rows: 1

   * - claim
     - result
     - wall time
   * - mutated copy against its own netlist
     - equivalent
     - 0.9 s
   * - frozen RTL against that netlist, registers paired
     - no answer, exit 2, at ``shift_1[0]``
     - 4.6 s
   * - the same with free registers, alike after four edges
     - no answer, exit 2
     - 249.5 s
   * - the same with free registers, every power-up of the mutant one of the
       frozen
     - no answer, exit 2
     - 247.6 s

Both free-register runs ended with the same reason::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    ... total_2[24] differs whatever value an x takes, in a state that the candidate can come to,
    with ... small_mantissa_1[23] = 0, shift_1[2] = 1, shift_1[3] = 1, shift_1[4] = 1 and more

That state has a nonzero small mantissa without its hidden bit, which no
operand can load. The checker would need the relation between
``small_mantissa_1`` and ``shift_1`` as a hint. Its hint language is not
documented in the installed version, and our guesses at it were refused, so
an open k-induction prover stands in. It runs a miter of the two RTL copies
with both sums compared from the third edge (``tools/proofs/fp32_add.sby``).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - frozen against mutant 21
     - proved by k-induction (depth 5)
     - 20.8 s
   * - frozen against a clamp of 25, as a check of the miter
     - fails at step 3, as it must
     - 8.9 s

The check uses a clamp of 25 because 26 would also pass. At 26 the hidden bit
lands in bit 0 of the aligned operand, which is ORed with the sticky bit
anyway.

Fill pair register (24)
=======================

Claim. The frozen and the mutated lane, started alike, give the same value
at every lane port, at every pin of the chunk buffer and the clock gates, and
at every pin of the four residual macros, where write data counts only in a
cycle that writes it. Every register but ``fill_slot`` and ``fill_low`` is
paired with its namesake, and its next value is compared in every cycle. The
macros and clock gates are cut out at their pins, so both copies read the same
data from them. ``reset`` and ``scan_en`` are free inputs. Out-of-range reads
that the RTL leaves undefined read as 0 in both copies. The invariant of the
argument is checked as well: the two ``fill_slot`` registers are equal, and
the two ``fill_low`` registers are equal whenever ``fill_slot`` is odd.

The argument needs one more condition. On an even fill beat the write data
of the residual macro is ``{in_data, fill_low}`` too, and it is written if the
second pass writes back a row in the same cycle (``residual_write`` is
``write_valid`` or an odd fill beat). So the proof assumes the fill rule. No
fill residual is in the lane's input register (``in_valid`` with
``in_kind`` = fill) while its write-back register holds a row
(``write_valid``). Without the rule the prover finds the counterexample at
once, and it is the only thing that fails:

.. list-table::
   :header-rows: 1

   * - step
     - ``fill_slot``
     - fill beat
     - ``write_valid``
     - ``fill_low``, frozen / mutant
   * - 0
     - odd
     - yes
     - (any)
     - equal
   * - 1
     - even
     - yes
     - 1
     - differ, and the macro writes ``{in_data, fill_low}``

This is no testbench case, because the top never produces it. The
specification (Fill and drain) holds every fill beat at ``s_axis`` until all
lanes report ``status_idle``, which is low while any row of a second pass is
in flight or being written back. The fill then stays open only until the next
gradient beat, and a core reset closes it. The lane asserts the rule itself
(``fill_when_idle``) in every testbench run, outside the cycles of its own
reset. The top's side of the rule is checked by those runs and is not proved.

The equivalence checker was tried first here as well:

.. list-table::
   :header-rows: 1

   * - claim
     - result
     - wall time
   * - mutated copy against its own netlist, ``scan_en`` at 0
     - equivalent
     - 2.4 s
   * - frozen RTL against that netlist, registers paired
     - not equivalent, exit 1
     - 7.9 s
   * - the same with free registers, both after a reset of two cycles
     - not equivalent, exit 1
     - 2.5 s

Both runs stop at the same point::

    Found difference for PO: u_residual.g_macro[0].u_sram.u_macro.wd_in[30] (index 0)

Their trace is an odd fill beat and then an even one, with no write in either
macro. The checker compares a macro's write data in every cycle, and it can be
given inputs held at constants but no rule over a sequence of inputs, so it
cannot express this claim. The open prover stands in again, on a miter of the
two copies cut at their registers (``tools/proofs/lane_cut.tcl``,
``lane_miter.py`` and ``lane_fill.sby``):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - under the fill rule
     - proved by k-induction (depth 3), 433 outputs of each cut compared
     - 2.2 s
   * - without the rule
     - fails at step 1, as it must
     - 3.1 s
   * - cover under the rule, the two ``fill_low`` registers differ
     - reached at step 1
     - 2.2 s

Left unchecked
==============

* The top's side of the fill rule rests on the testbench assertion and the
  specification, not on a proof at the top.
* Both proofs are on the RTL, where the mutants were made. The netlists of
  the mutated copies served only the checker's attempts.
* The sign-off command runs no proof, so it still counts both mutants as
  survivors and the top's score stays 28 of 30 (93.3%). The testbench and its
  twelve runs are unchanged.
