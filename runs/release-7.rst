Release 7: the release run of release 4.0
=========================================

``signoff run signoff/gdynia_pa_lanes4.toml -D build=build -j 8 --release`` on a clean clone of commit
``1a9d58c``, release 4.0's release commit, placed beside the locked files so that ``lock`` compares
them, with ``build`` linked to the build folder of release 4.0's sign-off on ``ceef41f``
(``runs/lanes4-3.rst``; ``1a9d58c`` holds the same sources and adds the records) and its own
``--out``, pinned to cores 0 to 7 with nothing else on them, started at 03:21 UTC, took 60 minutes
and ended with exit 0. ``signoff lock`` in that clone: ``LOCK PASS``. The build folder also held
release 3.0's layout, rebuilt to its DEF of ``runs/lp-5.rst`` (md5 ``72a2ea4f``), which the frozen
check reads.

Closing lines of the report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  crossings    7 of 7 items passed, 270 s
   PASS  frozen       3 of 3 items passed, 506 s
   PASS  slack        42 of 42 items passed, 1490 s
   PASS  rtl          7 of 7 items passed, 1780 s
   PASS  power        4 of 4 items passed, 2119 s
   PASS  gatesim      24 of 24 items passed, 2361 s
   PASS  ir           2 of 2 items passed, 2534 s
   PASS  drc          3 of 3 items passed, 3005 s
   PASS  mutants      2 of 2 items passed, 3065 s
   PASS  clocks       16 of 16 items passed, 3282 s
   PASS  routing      6 of 6 items passed, 3560 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block4k_cycles=25345 synth_cells=86409 die_area_um2=72261 core_area_um2=69816
     cell_area_um2=19032 wire_length_um=1.4319e+06 power_mw=159.88 period_ns=0.833
     setup_slack_ns=0.011638 hold_slack_ns=0.014458 ...
   SIGNOFF PASS gdynia_pa_lanes4: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared the run's figures with release 4.0's row of ``runs/signoff.csv``, which the
sign-off on ``ceef41f`` had written with the same figures as committed. Nothing was open:
``tb/pending`` does not exist, and the locked list has only its row ``*``.

``make signoff`` has not run in one piece on these sources. The full run of ``f24f5a5``
(``runs/lanes4-2.rst``) signed off all seven levels with release 4.0 before the held-take flop;
the sources, constraints, settings and stage scripts of levels 1.0 to 3.0 are unchanged since (the
Makefile gained CI targets only), and release 3.0's DEF rebuilt here is byte-equal to that run's.

The DRC deck ran on a sample of 156 of the die's 780 windows; no other draw was made on this layout.
