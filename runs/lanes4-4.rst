Lanes4 4: the full run of 475681a
=================================

``make signoff THREADS=8 SIGNOFF_FIRST_FLAGS=--record`` ran on a clean clone of ``475681a`` (the
sources of release 4.0's release commit ``1a9d58c``; later commits change documents, records, CI and
measurement targets alone) with an empty build folder (``/var/cache/gdynia_pa/full41``), from 05:17
UTC, with nothing else on the machine. It is the schedule of ``runs/lanes4-1.rst``: two lines under
``make -j 2``, CPUs 0-7 and 8-14.

The run ended at 09:07 after 230 minutes with exit 1: release 4.0's sign-off command was ended by
the kernel's out-of-memory killer 34 minutes in, and the other six levels passed. The run took
48,963 MB of the build folder (99 GB free at its start, 51 GB left), and the host withheld 0.2 h of
the CPUs' 46.9 h (steal, 0%).

.. code-block:: text

   SIGNOFF PASS gdynia_pa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: the run took 48963 MB in build, 51G left
   signoff: the CPUs worked 46.9 h and waited 0.2 h for the host (steal, 0%)
   signoff: failed: signoff-4.0

Every own check of releases 1.0 to 3.0 passed. The DEFs of all seven levels are byte-equal to the
earlier runs': releases 1.0 to 3.0 to the full runs of ``5e638b1`` and ``f24f5a5`` (``b1304c7d``,
``f1e4e8f7``, ``fb49cae4``, ``dcfc633b``, ``480831bc`` and ``72a2ea4f``), and release 4.0 to its
sign-off on ``ceef41f`` (``runs/lanes4-3.rst``, ``5d05435a``).

.. table:: Jobs of the run (``build/signoff_run/times.log``)

   ============  ========  ===================  ======  ====
   Job           CPUs      Start and end (UTC)  Time    Exit
   ============  ========  ===================  ======  ====
   layout 4.0    0-7       05:17 to 05:26       9 min   0
   layout 3.0    8-14      05:17 to 05:24       7 min   0
   layout 1.0    8-14      05:24 to 05:30       5 min   0
   layout 1.1    8-14      05:30 to 05:33       3 min   0
   layout 2.0    8-14      05:33 to 05:39       7 min   0
   layout 2.1    8-14      05:39 to 05:45       6 min   0
   layout 2.2    8-14      05:45 to 05:49       4 min   0
   sign-off 4.0  0-7       05:26 to 06:00       34 min  2
   sign-off 3.0  8-14      05:49 to 06:58       69 min  0
   sign-off 2.1  0-7       06:00 to 06:55       55 min  0
   sign-off 2.2  8-14      06:58 to 08:13       75 min  0
   sign-off 1.1  0-7       06:55 to 07:55       60 min  0
   sign-off 2.0  8-14      08:13 to 09:07       54 min  0
   sign-off 1.0  0-7       07:55 to 08:48       53 min  0
   all           0-14      05:17 to 09:07       230 min 1
   ============  ========  ===================  ======  ====

Release 4.0's sign-off in the run
---------------------------------

Release 4.0's sign-off command had passed 16 of its check groups (lock to slack, the last at
1,429 s) when the kernel ended it at 06:00, 11 minutes after release 3.0's sign-off had started
beside it. The kernel log names the sign-off command's own process, with 14.5 GB resident; release
3.0's sign-off command held 11.8 GB at that moment, and the tools under the two (four timing and
layout processes, a synthesis, two simulator builds, a compiler and the DRC) most of the rest of the
machine's 47 GB. It has no swap. The target's own checks ran on after it and all passed, and the target
failed on the command's status (137).

The run's used memory was sampled every 30 s from 06:03 on, by a scratch script outside the
repository:

.. table:: Peak used memory of the machine, by the sign-offs running (MB of 48,327)

   ==========================  ======  =========
   Sign-offs running           Peak    At (UTC)
   ==========================  ======  =========
   3.0 and 2.1 (from 06:03)    44,200  06:13
   2.2 and 1.1                 42,687  07:10
   2.0 and 1.0                 41,725  08:23
   2.2 and 1.0                 39,052  08:03
   2.0 alone                   22,854  08:59
   4.0 alone (the rerun)       26,155  09:15
   ==========================  ======  =========

The full runs of ``5e638b1`` and ``f24f5a5`` ran the same pairs without running out; no memory was
sampled in them, so the margin was not known. Release 4.0 is the largest level (131,393 placed cells
against release 3.0's 93,609), and its sign-off beside any other can reach the machine's size.

Release 4.0 signed off again
----------------------------

After the run, release 4.0's job was run again alone in the same clone and build folder with the
job's own command line: ``make signoff-4.0 SIGNOFF_LINE=FIRST CPUS=0-7 THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``, from 09:07 to 10:09 (61 minutes). Its layout was up to date and was not
rebuilt.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1778 s
   PASS  gatesim      24 of 24 items passed, 2052 s
   PASS  ir           2 of 2 items passed, 2125 s
   PASS  mutants      2 of 2 items passed, 2484 s
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  routing      6 of 6 items passed, 3382 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gdynia_pa_lanes4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed (the clock report, the floorplan and placement checks, the eight scan chains
with 21,860 scan flops, SLVT 22.44%, the hand-off netlist's equivalence, the views, the revision
0x05, the spare field with its farthest cell 25.0 um from a cluster, and the views against release
3.0's: the abstract and the four pin tables equal, 10,250 arcs changed). ``--record`` wrote release
4.0's 14 figures, and ``runs/signoff.csv`` came out byte-equal to the committed file, so every
figure equals the sign-off on ``ceef41f``.

What this leaves
----------------

``make signoff`` did not pass in one piece: six levels passed in the run and release 4.0 passed in
the rerun, on the same layouts and with the same figures. The schedule was changed after the run
(``flow/backend.mk``): the second line's sign-offs wait for release 4.0's sign-off to end, passed or
not, so that it never runs beside another sign-off; the second line builds its six layouts
meanwhile, as it did in this run while release 4.0 signed off. On this run's job times the changed
schedule takes about 9 + 61 + 198 = 268 minutes (the second line's three sign-offs after release
4.0's), within the five hours of G-10 at this run's 0% steal. It has not run in full.
