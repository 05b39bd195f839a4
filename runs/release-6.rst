Release 6: the release run of release 3.0
=========================================

``signoff run signoff/gdynia_pa_lp.toml -D build=build -j 8 --release`` on a clean clone of commit
``5e638b1``, release 3.0's release commit, placed beside the locked files so that ``lock`` compares
them, with ``build`` linked to the build folder of the full run of the same commit
(``runs/lp-5.rst``) and its own ``--out``, pinned to cores 0 to 7, started at 11:55 UTC once the
full run's first line had ended (release 2.2's sign-off still ran on the other cores, so no more than
two sign-offs ran at once), took 92 minutes and ended with exit 0. ``signoff lock`` in that
clone: ``LOCK PASS``.

Closing lines of the report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 184 s
   PASS  frozen       3 of 3 items passed, 679 s
   PASS  power        4 of 4 items passed, 2310 s
   PASS  rtl          7 of 7 items passed, 2398 s
   PASS  slack        42 of 42 items passed, 2623 s
   PASS  ir           2 of 2 items passed, 4395 s
   PASS  clocks       16 of 16 items passed, 4663 s
   PASS  gatesim      24 of 24 items passed, 4752 s
   PASS  mutants      2 of 2 items passed, 5228 s
   PASS  routing      6 of 6 items passed, 5339 s
   PASS  drc          3 of 3 items passed, 5533 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block4k_cycles=49023 synth_cells=61400 die_area_um2=72261 core_area_um2=69816
     cell_area_um2=13670 wire_length_um=1.1356e+06 power_mw=128.02 period_ns=0.833
     setup_slack_ns=0.033513 hold_slack_ns=0.014695 ...
   SIGNOFF PASS gdynia_pa_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared the run's figures with release 3.0's row of ``runs/signoff.csv``, which the full
run had written with the same figures as committed. Nothing was open: ``tb/pending`` does not exist,
and the locked list has only its row ``*``.

The DRC deck runs on a sample of 156 of the die's 780 windows. The two more draws of release 3.0's
DRC (seeds 2 and 3, each 3 of 3 items passed) were made on the layout of ``f65d508``'s sign-off
(``runs/lp-4.rst``) and were not repeated on this run's layout.

CI (``.ci/run`` with ``env -i`` and an empty HOME) passed on clean clones of ``5e638b1`` and
``f65d508`` (``runs/lp-4.rst``), and on ``64e8a1f``, the commit that records the full run, pinned to
cores 8 to 14 beside this run: 10 passed, 0 failed, in 1,375 s.
