Release 5: the release run of release 2.2
=========================================

``signoff run signoff/gdynia_pa_eco2.toml -D build=build --release -j 7`` on a clean clone of commit
``eee584a``, placed beside the locked files so that ``lock`` compares them, with ``build`` linked to
the build folder of the full run of ``ee76857`` (``runs/eco2-2.rst``) and its own ``--out``, took 45
minutes and ended with exit 0. ``signoff lock`` in that clone: ``LOCK PASS``.

Closing lines of the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 357 s
   PASS  slack        42 of 42 items passed, 1114 s
   PASS  gatesim      24 of 24 items passed, 2120 s
   PASS  routing      6 of 6 items passed, 2534 s
   PASS  drc          3 of 3 items passed, 2613 s
   PASS  mutants      2 of 2 items passed, 2651 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block4k_cycles=49023 synth_cells=61671 die_area_um2=72261 core_area_um2=69816
     cell_area_um2=13544 wire_length_um=1.1378e+06 power_mw=207.21 period_ns=0.833
     setup_slack_ns=0.004973 hold_slack_ns=0.015072 ...
   SIGNOFF PASS gdynia_pa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared the run's figures with release 2.2's row of ``runs/signoff.csv``, written by the
full run. Nothing was open: ``tb/pending`` does not exist, and the locked list has only its row ``*``.

More DRC windows. The deck runs on a sample of 156 of the die's 780 windows. Two more draws on
release 2.2's GDS, ``signoff run signoff/gdynia_pa_eco2.toml --only drc --seed N`` with their own
``--out``: seed 2 passed with 0 markers in the judged rules (107,955 markers in 15 rules that stock
blocks break too, not judged), and seed 3 passed with 0 markers in the judged rules (110,041 in 14
rules not judged). So at most 468 of the 780 windows were checked, as for the earlier releases.

CI (``.ci/run`` with ``env -i`` and an empty HOME) on a clean clone of ``ee76857``, whose sources
``eee584a`` holds: ``9 passed, 0 failed`` in 10.5 minutes, the new step ``eco2`` in 42 s.
