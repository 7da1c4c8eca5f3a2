=====================
Release 1.0: the run
=====================

Release 1.0 is commit dc234ec. Its release run cloned that commit into an
empty folder, with no build folder and nothing beside the clone, and ran::

    make -k signoff handoff

The layout steps run on six threads each and every sign-off run on six
cores, as the Makefile pins them, so the run repeats exactly. Its peak memory
was 12 GB. Its log is kept outside the repository, and the four sign-off
excerpts in ``runs/`` are cut from it. Under the release bars an open item
fails a sign-off run, and so does a figure more than 2% away from
``runs/signoff.csv``. Those figures were written beforehand
by whole runs with ``--record`` (frozen design at 46fe63f, design after the
change at 4abb756), since a release run does not write them.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis, layout and views of both levels, the late change on the
       lane and the top's views with it
     - 5 min 20 s
     - built, every stage from the checkout
   * - sign-off, ``gce_lane``
     - 10 min 37 s
     - SIGNOFF PASS, 28 checks
   * - sign-off, ``gce_top``
     - 51 min 50 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_lane_eco``
     - 11 min 0 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_top_eco``
     - 56 min 53 s
     - SIGNOFF PASS, 30 checks
   * - ``make check-all``
     - 15 min 20 s
     - 12 checks passed, 0 failed
   * - ``make handoff``
     - 13 s
     - four sets, 109 files in the manifest, 2.0 GB
   * - whole run, 02:51:53 to 05:23:06 UTC
     - 2 h 31 min
     - make exit status 0

The lock check is not applicable in the clean clone, because the locked copy
of the limits that it compares against is not part of the repository. It
passed in the recording runs beforehand, where that copy was present.
Every figure of the four runs equals the recorded one, so the record check
passed in each.

The frozen design rebuilt to the same figures as its sign-off at 46fe63f (for
example setup +62.2 ps and +23.6 ps, hold +11.7 ps and +4.1 ps at FF), and
the design after the change to those recorded at 4abb756 (+61.7 ps and +22.3
ps, +10.4 ps and +4.1 ps). The flat timing check in the same run gave::

    flat-timing: mode   corner check  worst slack     timed   no path unannotated
    flat-timing: func   ss     setup      22.8 ps     80340         0           0
    flat-timing: func   ss     hold        9.3 ps     80339         1           0
    flat-timing: func   ff     hold        5.0 ps     80339         1           0
    flat-timing: shift  ss     setup     282.0 ps     80340         0           0
    flat-timing: shift  ss     hold        2.5 ps     80339         1           0
    flat-timing: shift  ff     hold        3.1 ps     80339         1           0

and after the change::

    flat-timing-eco: func   ss     setup      20.1 ps     80380         0           0
    flat-timing-eco: func   ss     hold        9.6 ps     80379         1           0
    flat-timing-eco: func   ff     hold        5.2 ps     80379         1           0
    flat-timing-eco: shift  ss     setup     281.6 ps     80380         0           0
    flat-timing-eco: shift  ss     hold        3.0 ps     80379         1           0
    flat-timing-eco: shift  ff     hold        3.3 ps     80379         1           0

The one hold endpoint without a path in each session is the first flop of
the reset synchronizer, whose input has no hold check by the constraints.

A first release run, at 3fcac74, built everything and then stopped at the
start of each sign-off run with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, because the
Makefile gave ``--record`` together with ``--release``. ``make signoff`` now
gives only ``--release``, the figures of the changed design (which the scan
flops had changed) were recorded by whole runs of their own at 4abb756, and
the release run was started again at dc234ec. Nothing else failed.

Not run in the release run: the proofs of the two surviving mutants
(``make mutant-proofs``, ``runs/mutant_proofs.rst``) and the further DRC
draws (``runs/drc_samples.rst``), which ran on the same layouts beforehand.
The test command ran separately, in a fresh clone of dc234ec beside the
release run (13 steps passed in 19 minutes) and again at 01ed226, which adds
a step for the hand-off's pin list (14 steps passed in 19 minutes).

