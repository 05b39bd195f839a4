LP 5: the full run of 5e638b1, release 3.0 made
================================================

Release 3.0's sources of ``f65d508`` (``runs/lp-4.rst``) were built and signed off with the five
releases before them by ``make signoff CPUS=0-7 SIGNOFF_GRADE_CPUS=8-14 THREADS=8
SIGNOFF_RELEASES_FLAGS=--record`` on a clean clone of ``5e638b1``, which holds those sources and
changes only documents and records after ``f65d508``, with an empty build folder
(``/var/cache/gdynia_pa/build30g``), started at 07:13 UTC. The space check found 119 GB free
against the 60 GB that the run asks for. It ended at 12:52 UTC, after 20,363 s (5 h 39 min), with exit
0. It took 40,467 MB of the build folder and left 76 GB free.

An earlier start of the same command on a clone of the same commit was stopped with the workplace
before its end, after it had signed off releases 1.0, 2.0, 2.1 and 3.0; its build folder was lost
with the workplace, and nothing of it is used here. This run began empty.

What ran
--------

The run took twice as long as the full run of ``69f7887`` (2 h 42 min): each sign-off took 80 to 100
minutes here (release 3.0's 6,055 s against 3,115 s in ``runs/lp-4.rst``), and in its last hour the
sign-off command's release run of ``runs/release-6.rst`` ran on cores 0 to 7 beside release 2.2's
sign-off on cores 8 to 14. The cause of the slower sign-offs was not looked into.

Every release was rebuilt from the RTL, each in its own folder, and signed off on its line: 1.0,
3.0 and 1.1 on the first (cores 0 to 7), and 2.0, 2.1 and 2.2 on the second (cores 8 to 14), after
the second line had built the layouts of 2.0, 2.1 and 2.2. No more than two sign-offs ran at once,
each at eight jobs.

.. code-block:: text

   signoff: 119 GB free in build, the run needs 60 GB
   SIGNOFF PASS gdynia_pa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: the run took 40467 MB in build, 76G left

Every own check of the six layouts passed: the floorplan and placement checks, the clock report,
the scan shift, the control outputs after reset, the Vt mix, the pass-through stages, the bank
latency (matched on the read tag, on the RTL and the netlist) and bank timing, the clock slew, the
equivalence proofs of the hand-off netlists, the views against flat timing and against the release
before, the insertion report, the SLVT share by unit, and for 2.1, 2.2 and 3.0 the revision, the
spare field and the spare list, and release 2.2's mask list. ``record`` is not applicable where
``--record`` wrote the figures (1.0, 1.1 and 3.0); the figures that it wrote are those already in
``runs/signoff.csv``, which the run left unchanged.

The DEFs
--------

The DEFs of releases 1.0 to 2.2 are byte for byte those of the full run of ``69f7887``
(``runs/lp-2.rst``), and release 3.0's is the DEF whose sign-off is recorded below:

.. code-block:: text

   b1304c7ddc16a0d83ebbd6dcb68cd85e  finish/gdynia_pa.def          (1.0, as in lp-2)
   f1e4e8f75731a0672e3c625e80f4c63b  eco1/finish/gdynia_pa.def     (1.1, as in lp-2)
   fb49cae4b775b9e1ad25cc8abf7e04ca  g1200/finish/gdynia_pa.def    (2.0, as in lp-2)
   dcfc633beb5ee8cef0fd51de285fc81c  spares/finish/gdynia_pa.def   (2.1, as in lp-2)
   480831bca81b3685e0f62e3bc930ae7a  eco2/finish/gdynia_pa.def     (2.2, as in lp-2)
   72a2ea4f732281dc17e6594a4bf3e400  lp/finish/gdynia_pa.def       (3.0)

Release 3.0
-----------

Release 3.0's sign-off in this run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 166 s
   PASS  frozen       3 of 3 items passed, 711 s
   PASS  rtl          7 of 7 items passed, 1607 s
   PASS  slack        42 of 42 items passed, 1654 s
   PASS  power        4 of 4 items passed, 2038 s
   PASS  ir           2 of 2 items passed, 3484 s
   PASS  clocks       16 of 16 items passed, 4034 s
   PASS  gatesim      24 of 24 items passed, 5832 s
   PASS  mutants      2 of 2 items passed, 5910 s
   PASS  drc          3 of 3 items passed, 6055 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block4k_cycles=49023 synth_cells=61400 die_area_um2=72261 core_area_um2=69816
            cell_area_um2=13670 wire_length_um=1.1356e+06 power_mw=128.02 period_ns=0.833
            setup_slack_ns=0.033513 hold_slack_ns=0.014695 ...
   SIGNOFF PASS gdynia_pa_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of its sign-off on ``f65d508`` (``runs/lp-4.rst``) to the last digit
printed: ``power_mw`` 128.02 against the 140 mW ceiling, setup +33.5 ps at SS, hold +14.7 ps at FF,
the first block in 49,023 cycles (release 2.2's count, since the gates change no schedule), 61,400
synthesized cells, the die 72,261 um2. The finish stage's class table is ``runs/lp-4.rst``'s to the
tenth of a picosecond (AXI ready +25.8 ps, clock gating +37.9 ps setup and +57.7 ps hold), the hold
cells at the macro inputs are 657 again (29 at the row buffers, 518 at the banks, 110 at the tables),
and the bank latency note, regenerated from this run, differs from ``runs/lp-4.rst``'s only in its
commit (``doc/bank_latency_3.0.rst``). Its own checks:

.. code-block:: text

   clock report: 17081 clock sink pins, worst slew 49.5 ps at u_strip.g_bank\[2\].u_bank.u_ram/clk, 0 over 60 ps
   clock report: pass
   check: all floorplan and scan checks pass
   check: all placed design checks pass
   scan: pass, every chain returned its pattern after its length
   control: pass, no control output unknown after reset
   vt mix: pass, SLVT is 19.67% of the standard cells, at most 35%
   pass-through: pass, all 265 bits reach their outputs through exactly two rising-edge clk flops and only buffers or inverters
   latency: pass, every bank returns to every lane and stream channel in 6 cycles, matched on the read tag
   latency: pass, every bank returns to every lane and stream channel in 6 cycles (1068 reads on the RTL)
   latency: pass, every bank returns to every lane and stream channel in 6 cycles (1068 reads on the netlist)
   bank timing: pass, every station of every bank read path meets setup at SS and hold at FF (routed, ...)
   lec: pass
   views: pass, the ss model gives 10 slacks within 5 ps of flat timing (largest difference 0.52 ps)
   views: pass, the shift_ss model gives 12 slacks within 5 ps of flat timing (largest difference 0.52 ps)
   insertion: pass, every corner read
   revision: pass
   spares: pass reach (92599 cells, farthest hold15385 at 28.5 um from h00, 0 beyond 30 um)
   spares: pass
   compare: LEF pass, same outline and the same pins (name, direction, use, layer, shapes to 1 nm)
   compare: pins: pass

What was not checked
--------------------

- The DEFs of releases 1.0 to 2.2 are compared with those of the full run of ``69f7887``, which
  had themselves no earlier checksums to compare against (``runs/lp-2.rst``); the releases before
  it were compared byte for byte in their own full runs.
- Release 3.0's DEF of ``f65d508``'s sign-off (``runs/lp-4.rst``) was not kept, so its equality with
  this run's DEF is not shown byte for byte; every figure of the two sign-offs is equal.
- The power figure of mutant survivor 18 is computed, not run.
