Release 3: the release run of release 2.0
=========================================

``signoff run signoff/gdynia_pa_1200.toml --release -j 8`` on a clean clone of commit ``465382c``,
placed beside the locked files so that ``lock`` compares them, with ``build`` linked to the build
folder of the full run of ``175a03f`` (``runs/grade-5.rst``), took 30 minutes and ended with exit 0.
``signoff lock`` in that clone: ``LOCK PASS``, 0 pending rows not on the locked list.

Closing lines of the report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 285 s
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block4k_cycles=49023 synth_cells=61633 die_area_um2=72261 core_area_um2=69816
     cell_area_um2=13203 wire_length_um=1.1215e+06 power_mw=206.85 period_ns=0.833
     setup_slack_ns=0.028781 hold_slack_ns=0.013307 timed_endpoints=92286 exceptions=14 ...
   SIGNOFF PASS gdynia_pa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared the run's figures with the grade's row of ``runs/signoff.csv``, written by the
full run. Nothing was open: ``tb/pending`` does not exist, and the locked list has only its row ``*``.

More DRC windows. The deck runs on a sample of 156 of the die's 780 windows. Two more draws on the
grade's GDS, ``signoff run signoff/gdynia_pa_1200.toml --only drc --seed N`` with their own
``--out``: seed 2 passed with 0 markers in the judged rules (108,873 markers in 15 rules that stock
blocks break too, not judged); seed 3 passed too, with 0 markers in the judged rules (111,380 in
the rules not judged). So at most 468 of the 780 windows were checked, as for release 1.1.
