=====================
Release 1.1: the run
=====================

Release 1.1 is commit 1065282. Its release run cloned that commit into an
empty folder, with no build folder and nothing beside the clone, and ran::

    make -k signoff handoff

The layout steps run on six threads each and every sign-off run on ten
cores, as the Makefile pins them. Its log is kept outside the repository, and
``runs/release_1_1_signoff_excerpt.txt`` is cut from it. Under the release
bars an open item fails a sign-off run, and so does a figure more than 2%
away from ``runs/signoff.csv``. Those figures were written beforehand by whole
runs with ``--record`` on the same layouts (*Speed grade 1.25 GHz: closing at
800 ps*, Final layouts and whole sign-off runs), since a release run does not
write them.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis, layout and views of both levels, the late change on the
       lane and the top's views with it
     - 4 min 17 s
     - built, every stage from the checkout; the lane's, the top's and the
       changed lane's DEF equal those of the recording runs
   * - sign-off, ``gce_lane`` (943 ps)
     - 5 min 32 s
     - SIGNOFF PASS, 28 checks
   * - sign-off, ``gce_lane_fast`` (800 ps)
     - 5 min 20 s
     - SIGNOFF PASS, 28 checks
   * - sign-off, ``gce_top`` (943 ps)
     - 30 min 10 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_top_fast`` (800 ps)
     - 29 min 17 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_lane_eco`` (943 ps)
     - 5 min 48 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_lane_fast_eco`` (800 ps)
     - 5 min 51 s
     - SIGNOFF PASS, 29 checks
   * - sign-off, ``gce_top_eco`` (943 ps)
     - 29 min 56 s
     - SIGNOFF PASS, 30 checks
   * - sign-off, ``gce_top_fast_eco`` (800 ps)
     - 28 min 46 s
     - SIGNOFF PASS, 30 checks
   * - ``make check-all``
     - 22 min 57 s
     - 14 checks passed, 0 failed
   * - ``make handoff``
     - about 10 s
     - four sets, 161 lines in the top manifest, 2.1 GB
   * - whole run, 16:04:53 to 18:52:57 UTC on 2026-12-26
     - 2 h 48 min
     - make exit status 0; the clone was left unmodified

The wall times of the steps are read from the times at which each run wrote
its report. The lock check is not applicable in the clean clone, because the
locked copy of the limits that it compares against is not part of the
repository; it passed in every recording run, where that copy was present.
Every figure of the eight runs lies within the release bars of its recorded
value, so the record check passed in each; every recorded slack was met
exactly (for example setup +41.7 ps and +10.2 ps at 800 ps, +158.1
ps and +136.1 ps at 943 ps, hold +12.7 ps and +8.7 ps at FF).

The project checks in the same run gave the same figures as on the recording
layouts (``runs/flat_timing_800_excerpt.txt``, equal line for line): flat
``func`` setup +33.3 ps at 800 ps and +176.3 ps at 943 ps, hold +16.5 ps at
SS and +9.2 ps at FF in both modes (+17.6 ps at SS after the change), SLVT
4.37% in the lane, 4.32% after the change and 10.25% at the top, the
histogram loop 31 cycles, every flop on a chain at both levels before and
after the change, the lane channels 11.34 um and the lane's utilization
52.76%.
