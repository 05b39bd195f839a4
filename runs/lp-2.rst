LP 2: the full run of 69f7887, release 3.0's first judged run
=============================================================

The first judged run of release 3.0 was the full run of the repository: ``make signoff CPUS=0-7
SIGNOFF_GRADE_CPUS=8-14 THREADS=8 SIGNOFF_RELEASES_FLAGS=--record`` on a clean clone of ``69f7887``
with an empty build folder (``/var/cache/gdynia_pa/build30``), started at 23:41. The plan
(``runs/lp-1.rst``) and every setting of the run were committed before it. The space check found
109 GB free against the 60 GB that the run asks for. It ended at 02:23, after 9,695 s, with exit 2:
five releases signed off and release 3.0 failed. It took 40,562 MB of the build folder and left
58 GB free.

What ran
--------

Every release was rebuilt from the RTL, each in its own folder, and signed off on its line: 1.0,
3.0 and 1.1 on the first, and 2.0, 2.1 and 2.2 on the second, after the second line had built the
layouts of 2.0, 2.1 and 2.2.

.. code-block:: text

   SIGNOFF PASS gdynia_pa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL gdynia_pa_lp (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record
   signoff: the run took 40562 MB in build, 58G left
   signoff: failed: signoff-3.0

Every own check of releases 1.0 to 2.2 passed: the scan shift, the control outputs, the Vt mix, the
pass-through stages, the bank latency (with the read tag match), the clock slew, the equivalence
proofs, the views against flat timing and against the release before, the insertion report with its
new tables, the SLVT share by unit, and for 2.1 and 2.2 the revision, the spare field, the spare list
and release 2.2's mask list. ``record`` is not applicable where ``--record`` wrote the figures.

The previous full run's build folder had been deleted to make room, so this run's DEFs were not
compared byte for byte with the releases' DEFs. Their checksums are below, for the next run to
compare against; the frozen checks of releases 2.0, 2.1 and 3.0 read the DEFs of 1.1, 2.0 and 2.2
from this run.

.. code-block:: text

   b1304c7ddc16a0d83ebbd6dcb68cd85e  finish/gdynia_pa.def          (1.0)
   f1e4e8f75731a0672e3c625e80f4c63b  eco1/finish/gdynia_pa.def     (1.1)
   fb49cae4b775b9e1ad25cc8abf7e04ca  g1200/finish/gdynia_pa.def    (2.0)
   dcfc633beb5ee8cef0fd51de285fc81c  spares/finish/gdynia_pa.def   (2.1)
   480831bca81b3685e0f62e3bc930ae7a  eco2/finish/gdynia_pa.def     (2.2)
   816ca0ba59271a8eb4fa59b9743395f4  lp/finish/gdynia_pa.def       (3.0, superseded)

Release 3.0
-----------

Release 3.0's sign-off failed on one check, and two of its own checks failed. Everything else
passed, with the figures below.

.. code-block:: text

   ERROR rtl          0 of 1 items passed
         error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   SIGNOFF FAIL gdynia_pa_lp (not signed off): 28 passed; failed: rtl; not applicable: antenna,
         rebuilt, levels, faults, record
   figures: bench_block4k_cycles=49023 power_mw=130.86 setup_slack_ns=0.018168 hold_slack_ns=0.014693
   clock report: 17073 clock sink pins, worst slew 120.2 ps at u_strip.g_bank\[7\].u_bank.u_ram/clk, 26 over 60 ps
   clock report: FAIL (1 findings)
   spares: FAIL reach (98828 cells, farthest rebuffer29659 at 30.6 um from g10, 4 beyond 30 um)

.. list-table:: Release 3.0's misses in the full run, their causes and fixes
   :header-rows: 1
   :widths: 18 41 41

   * - Miss
     - Cause
     - Fix
   * - ``rtl``: the RTL reader stopped on a ``$mem_v2``
     - The eight bank output stations were elements of one array written from eight gated clocks,
       which the sign-off command's reader turns into one memory with eight write clocks that it
       cannot map.
     - ``1708fa4``: each station is a register of its gate's generate block
       (``u_strip.g_out[b].bank_out_q``); the bank timing check and the power plan find it under
       either name.
   * - Clock report: the 26 gated macro pins had edges of up to 120.2 ps at TT (limit 60 ps)
     - The ICGx2 of each memory gate drove its 25 fF macro clock pin alone. Sign-off's clocks check
       leaves out macros and clock gates, so it passed.
     - ``2d568eb``: the memory gates are ICGx8DC (about 24 ps at that load in the kit's tables), with
       a model of the cell in release 3.0's file lists.
   * - Spare field: four cells up to 30.6 um from a cluster (rule 30 um)
     - Release 2.1's cover of 26 um left the legalizer and the later repair buffers 4 um.
     - ``2db2da8``: release 3.0's field covers the area at 24 um.
   * - AXI ready class +18.2 ps at SS (target +20 ps), the worst setup path of the run
     - Two hold buffers (47 ps) in front of ``aw_beat_q[3]``, the class's own worst endpoint: one
       from the branch repair, which put each buffer on the endpoint's own pin, and one from the
       ECO stage's repair.
     - Three attempts, in ``runs/lp-3.rst``.

Figures of the superseded layout, for comparison with the one that replaced it: ``power_mw``
130.86 mW (macros 81.57, clock network 11.52, sequential 25.46, combinational 12.31, leakage
2.68), ``workload_energy_nj`` 21,131, static drop 1.37%, the first block in 49,023 cycles, 62,456
synthesized cells, every other class met, the bank latency six cycles on the RTL and the netlist,
the revision 0x04, and the views equal to release 2.2's in outline, pins and pin tables.

What was not checked
--------------------

- The DEFs of releases 1.0 to 2.2 were not compared with the releases' DEFs (the earlier full run
  was deleted); their checksums stand above.
- Release 3.0's layout of this run is superseded, so its own checks after the failing ones were
  not repeated on it.
