=========================
DRC beyond the first draw
=========================

The sign-off command runs its DRC deck on a sample of the die's windows, a
fifth of them at the top (236 of 1,180) and about a third at the lane (36 of
98). A whole run draws one sample, and ``--seed`` draws another. To see more
of each die we ran the deck alone on further draws of the release layouts,
before and after the late change::

    signoff run signoff/gce_top.toml --only drc --seed 3 -j 5 --out build/signoff/top_drc_seed3

The frozen layouts are those of 46fe63f and the layouts after the change
those of 28abe9b, with the flag flops on the scan chains. The release run
rebuilt both from its clone into the same DEF files, byte for byte. The whole-run
draws of the frozen design are those of its sign-off at 46fe63f, and those
after the change come from the recording runs at 4abb756. Wall times are long
because up to three draws ran side by side with other runs.

.. list-table::
   :header-rows: 1

   * - design
     - draw
     - windows checked
     - violations
     - markers in the stock rules (not judged)
     - wall time
   * - lane, frozen
     - whole run
     - 36 of 98
     - 0
     - 12,267
     - 402 s
   * - lane, frozen
     - seed 3
     - 36 of 98
     - 0
     - 12,562
     - 631 s
   * - lane, frozen
     - seed 4
     - 36 of 98
     - 0
     - 12,665
     - 739 s
   * - lane, frozen
     - seed 5
     - 36 of 98
     - 0
     - 12,856
     - 671 s
   * - lane, after the change
     - whole run
     - 36 of 98
     - 0
     - 12,388
     - 547 s
   * - lane, after the change
     - seed 3
     - 36 of 98
     - 0
     - 12,671
     - 565 s
   * - lane, after the change
     - seed 4
     - 36 of 98
     - 0
     - 12,799
     - 558 s
   * - lane, after the change
     - seed 5
     - 36 of 98
     - 0
     - 13,063
     - 617 s
   * - top, frozen
     - whole run
     - 236 of 1,180
     - 0
     - 402,356
     - 1,967 s
   * - top, frozen
     - seed 2
     - 236 of 1,180
     - 0
     - 398,265
     - 1,316 s
   * - top, frozen
     - seed 3
     - 236 of 1,180
     - 0
     - 398,001
     - 2,193 s
   * - top, frozen
     - seed 4
     - 236 of 1,180
     - 0
     - 390,132
     - 1,857 s
   * - top, frozen
     - seed 5
     - 236 of 1,180
     - 0
     - 390,689
     - 1,957 s
   * - top, after the change
     - whole run
     - 236 of 1,180
     - 0
     - 402,433
     - 2,631 s
   * - top, after the change
     - seed 3
     - 236 of 1,180
     - 0
     - 398,074
     - 3,168 s
   * - top, after the change
     - seed 4
     - 236 of 1,180
     - 0
     - 390,156
     - 3,077 s
   * - top, after the change
     - seed 5
     - 236 of 1,180
     - 0
     - 390,735
     - 2,963 s

Every draw is clean. The stock-rule markers are those that the command does
not judge, because stock blocks of the kit break the same rules, and their
count differs from draw to draw, so the draws did not all fall on the same
windows.

How much of each die the deck has seen is not known exactly, because the
command reports how many windows a draw checked but not which, and draws can
overlap. The four lane draws checked 144 window clips in each design, which
would cover all 98 windows only if no two draws met. The frozen top's five
draws checked 1,180 clips and the changed top's four draws 944, at best the
whole die and 80% of it. If each draw falls independently at random, the
expected share seen is about 84% of the lane (1 - 0.633^4), 67% of the frozen
top (1 - 0.8^5) and 59% of the changed top (1 - 0.8^4). That expectation is an
estimate, not a count. The rest of each die was not checked by the deck.
