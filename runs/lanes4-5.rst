Lanes4 5: the full run of 522b00f
=================================

``make signoff THREADS=8 SIGNOFF_FIRST_FLAGS=--record`` ran on a clean clone of ``522b00f`` (the
sources of release 4.0's release commit ``1a9d58c``, with the schedule of ``6ebee68``; the commits
between change documents, records, CI, measurement targets and the schedule alone) with an empty
build folder (``/var/cache/gdynia_pa/full44``), from 15:56 UTC, with nothing else on the machine.
It is the schedule of ``runs/lanes4-4.rst`` changed so that the second line's sign-offs wait for
release 4.0's sign-off to end: two lines under ``make -j 2``, CPUs 0-7 and 8-14, with release 4.0's
sign-off alone on the machine while the second line builds its layouts.

The run ended at 19:53 after 237 minutes with exit 0: all seven levels gave ``SIGNOFF PASS`` and
passed their own checks. The run took 49,197 MB of the build folder (103 GB free at its start,
55 GB left), and the host withheld 0.1 h of the CPUs' 42.7 h (steal, 0%).

.. code-block:: text

   SIGNOFF PASS gdynia_pa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_lanes4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: all          on CPUs 0-7,8-14 15:56:54 to 19:53:54,   237 min, exit 0
   signoff: the run took 49197 MB in build, 55G left
   signoff: the CPUs worked 42.7 h and waited 0.1 h for the host (steal, 0%)

Every own check of the seven levels passed. The DEFs of all seven levels are byte-equal to those of
the full run of ``475681a`` (``runs/lanes4-4.rst``): releases 1.0 to 3.0 ``b1304c7d``,
``f1e4e8f7``, ``fb49cae4``, ``dcfc633b``, ``480831bc`` and ``72a2ea4f``, and release 4.0
``5d05435a``, the DEF of its sign-off on ``ceef41f``. ``--record`` rewrote the rows of releases
4.0, 2.1, 1.1 and 1.0, and ``runs/signoff.csv`` came out byte-equal to the committed file, so every
figure of release 4.0 equals its sign-off on ``ceef41f`` (setup +11.6 ps, hold +14.5 ps, AXI ready
+33.3 ps, 159.9 mW and 13,200 nJ, SLVT 22.44%, the spare field's farthest cell 25.0 um from a
cluster).

.. table:: Jobs of the run (``build/signoff_run/times.log``)

   ============  ========  ===================  ======  ====
   Job           CPUs      Start and end (UTC)  Time    Exit
   ============  ========  ===================  ======  ====
   layout 4.0    0-7       15:56 to 16:05       9 min   0
   layout 3.0    8-14      15:56 to 16:04       7 min   0
   layout 1.0    8-14      16:04 to 16:09       5 min   0
   layout 1.1    8-14      16:09 to 16:12       3 min   0
   layout 2.0    8-14      16:12 to 16:18       6 min   0
   layout 2.1    8-14      16:18 to 16:24       6 min   0
   layout 2.2    8-14      16:24 to 16:27       4 min   0
   sign-off 4.0  0-7       16:05 to 17:02       57 min  0
   sign-off 2.1  0-7       17:02 to 17:52       50 min  0
   sign-off 3.0  8-14      17:02 to 18:10       68 min  0
   sign-off 1.1  0-7       17:52 to 18:42       50 min  0
   sign-off 2.2  8-14      18:10 to 19:08       58 min  0
   sign-off 1.0  0-7       18:42 to 19:24       42 min  0
   sign-off 2.0  8-14      19:08 to 19:53       46 min  0
   all           0-14      15:56 to 19:53       237 min 0
   ============  ========  ===================  ======  ====

Release 4.0's sign-off ran from 16:05 to 17:02 with no other sign-off beside it, and the second line
built its six layouts meanwhile and then waited 35 minutes for it. The sign-off command passed each
check group, the last (``routing``) at 3,182 s, and every own check passed after it (the clock
report, the floorplan and placement checks, the eight scan chains with 21,860 scan flops, SLVT, the
hand-off netlist's equivalence, the views, the revision 0x05, the spare field and the views against
release 3.0's).

The machine's used memory was sampled every 30 s over the whole run by a scratch script outside the
repository:

.. table:: Peak used memory of the machine, by the jobs running (MB of 48,327)

   ===================================  ======  =========
   Jobs running                         Peak    At (UTC)
   ===================================  ======  =========
   layouts, and sign-off 4.0            26,572  16:14
   sign-off 4.0 alone                   23,588  16:54
   sign-offs 3.0 and 2.1                43,998  17:08
   sign-offs 3.0 and 1.1                36,204  18:00
   sign-offs 2.2 and 1.1                39,793  18:18
   sign-offs 2.2 and 1.0                39,505  18:48
   sign-offs 2.0 and 1.0                40,582  19:16
   sign-off 2.0 alone                   21,161  19:27
   ===================================  ======  =========

The pair of releases 3.0 and 2.1 is the peak of the run, 43,998 MB, with 4,329 MB available; it
peaked at 44,200 MB in the full run of ``475681a``. Release 4.0's sign-off never ran beside another.

What this closes
----------------

``make signoff`` passed in one piece on release 4.0's sources, in 237 minutes, within the five hours
of G-10 at this run's 0% steal; the estimate from the job times of ``runs/lanes4-4.rst`` was 268
minutes, and each sign-off took 1 to 17 minutes less than there (release 4.0's against its run
alone there). The memory margin stays small: the pair of releases 3.0 and 2.1 left 4.3 GB of the
machine's 47 GB available.
