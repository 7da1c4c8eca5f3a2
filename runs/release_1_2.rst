=====================
Release 1.2: the run
=====================

Release 1.2 is commit 2454477. Its release run cloned that commit into an
empty folder, with no build folder and nothing beside the clone, and ran::

    make -k signoff handoff

The commits between 545030c, where the metal-only change's figures were
recorded, and 2454477 change documents and records only (and ``make
metal-record`` also copies the stage's slack table); no design, layout stage,
constraint or sign-off configuration changed. The layout steps run on six
threads each and every sign-off run on ten cores, as the Makefile pins them.
The run's log is kept outside the repository, and
``runs/release_1_2_signoff_excerpt.txt`` is cut from it. Under the release
bars an open item fails a sign-off run, and so does a figure more than 2%
away from ``runs/signoff.csv``. Those figures were written beforehand by
whole runs with ``--record`` on the same layouts: the frozen design and the
late change at cccd79b (*Speed grade 1.25 GHz: closing at 800 ps*), the
metal-only change at 545030c (*Metal-only change: saturating sums on spare
cells*), since a release run does not write them.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis, layout and views of both levels, the late change and the
       metal-only change on the lane, and the top's views with each
     - 8 min 4 s
     - built, every stage from the checkout; the final DEFs of the lane,
       the top, the late change and the metal-only change equal those of
       the recording runs byte for byte (SHA-256 ece66a1b, d8a3c170,
       587d9437, d52a875a)
   * - sign-off, ``gce_lane`` (943 ps)
     - 7 min 11 s
     - SIGNOFF PASS, 28 checks
   * - sign-off, ``gce_lane_fast`` (800 ps)
     - 7 min 44 s
     - SIGNOFF PASS, 28 checks
   * - sign-off, ``gce_top`` (943 ps)
     - 38 min 35 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_top_fast`` (800 ps)
     - 40 min 52 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_lane_eco`` (943 ps)
     - 8 min 3 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_lane_fast_eco`` (800 ps)
     - 8 min 4 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_top_eco`` (943 ps)
     - 43 min 46 s
     - SIGNOFF PASS, 30 checks
   * - sign-off, ``gce_top_fast_eco`` (800 ps)
     - 36 min 14 s
     - SIGNOFF PASS, 30 checks
   * - sign-off, ``gce_lane_metal`` (943 ps)
     - 7 min 46 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_lane_fast_metal`` (800 ps)
     - 6 min 34 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_top_metal`` (943 ps)
     - 36 min 28 s
     - SIGNOFF PASS, 30 checks
   * - sign-off, ``gce_top_fast_metal`` (800 ps)
     - 36 min 26 s
     - SIGNOFF PASS, 30 checks
   * - ``make check-all``
     - 47 min 44 s
     - 21 checks passed, 0 failed
   * - ``make handoff``
     - about 18 s
     - six sets, 241 lines in the hand-off's manifest, 3.1 GB
   * - whole run, 05:03:52 to 10:37:41 UTC on 2026-12-27
     - 5 h 33 min 49 s
     - make exit status 0; the clone was left unmodified

The wall times of the steps are read from the times at which each run wrote
its report, so each includes make's short work between two runs. The lock
check is not applicable in the clean clone, because the locked copy of the
limits that it compares against is not part of the repository; it passed in
every recording run, where that copy was present. Every figure of the twelve
runs lies within the release bars of its recorded value, so the record check
passed in each, and the frozen check passed in all eight runs that hold a
start (7 of 7 items after the late change and the metal-only change at the
lane, 3 of 3 at the top). Every recorded slack was met exactly: setup +41.7
ps and +10.2 ps at 800 ps before the change, +41.8 ps and +10.2 ps after
the late change and after the metal-only change; +154.9 ps and +136.1 ps for
the metal-only change at 943 ps; hold +12.7 ps at FF in the lane before the
change, +13.3 ps after the metal-only change, +8.7 ps at the top.

The project checks in the same run (``make check-all``, 21 checks) gave the
same figures as on the recording builds: flat timing of the top with its
eight lanes at 800 and 943 ps, both modes, SS and FF, before the late change,
after it and after the metal-only change, each with a worst slack of +9.20 ps
(hold at FF) and every register timed (80,338 setup endpoints before the
change, 80,378 after either change); the four-state reset check with 0
samples; every flop on a chain at both levels before and after either
change; SLVT 4.37% in the lane, 4.32% after either change, 10.25% at the top;
the histogram loop 31 cycles in each design; the lane channels 11.34 um and
the lane's utilization 52.76%; and the held-wire comparison of the
metal-only change with 0 faults.

An earlier release run of 545030c, started the session before, rebuilt the
same four DEFs and passed its first seven sign-off runs, but was stopped by
the end of that session before the metal-only configurations; it has no
verdict and is not counted here.
