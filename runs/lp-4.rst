LP 4: release 3.0 signed off on f65d508
========================================

After the full run of ``69f7887`` (``runs/lp-2.rst``) and the attempts of ``runs/lp-3.rst``,
release 3.0 was built and signed off by ``make lp-views`` and then ``make signoff-3.0 CPUS=0-7
THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of ``f65d508``, whose build folder
(``/var/cache/gdynia_pa/build30c``) reads release 2.2 from the full run of ``69f7887``: its DEF for
the frozen check and its views for the comparison. Release 2.2's sources are the same in both
commits. The sign-off started at 02:00, while the full run's release 2.2 was still being signed off,
and ended after 3,115 s with exit 0: the sign-off command and every own check passed.

This is not the full run that release 3.0 needs: ``make signoff`` has not run in one piece on
``f65d508``, so release 3.0 is not made.

.. code-block:: text

   PASS  frozen       3 of 3 items passed      (pins, pin order and outline of release 2.2's DEF)
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_block4k_cycles=49023 synth_cells=61400 die_area_um2=72261 power_mw=128.02
            setup_slack_ns=0.033513 hold_slack_ns=0.014695
   SIGNOFF PASS gdynia_pa_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock report: 17081 clock sink pins, worst slew 49.5 ps at u_strip.g_bank\[2\].u_bank.u_ram/clk, 0 over 60 ps
   spares: pass reach (92599 cells, farthest hold15385 at 28.5 um from h00, 0 beyond 30 um)
   revision: pass (REVISION 0x04)
   compare: pass, the abstract and the pin tables of 3.0 equal 2.2's

The own checks that ran after it: the scan shift (8 chains, 17,051 flops, 0 wrong bits), the
control outputs after reset, the Vt mix (SLVT 19.67%), the pass-through stages (two on all 265 bits),
the bank latency (six cycles, matched on the read tag, on the RTL and the netlist; every station met
at SS and FF), the clock slew, the equivalence of the hand-off netlist with the RTL (``lec: pass``),
the views against flat timing (within 0.52 ps), the insertion report (no port register behind a
gate), the SLVT share by unit, the revision, the spare field and the spare list, the floorplan and
placement checks and the clock report. ``doc/bank_latency_3.0.rst`` is the bank latency note of this
run.

Timing
------

.. table:: Path classes at the finish stage, release 2.2 (full run of ``69f7887``) and release 3.0 (ps)

   =======================  =====  ===========  ===========
   Class                    Check  Release 2.2  Release 3.0
   =======================  =====  ===========  ===========
   lane multiplier          setup  +65.3        +72.0
   factor multiplier        setup  +70.7        +68.4
   power multiplier         setup  +40.2        +45.4
   ``scan_en`` (func)       setup  +34.8        +34.5
   AXI ready inputs         setup  +9.1         +25.8
   pass-through output hop  setup  +50.4        +37.2
   pass-through input hop   setup  +58.9        +70.5
   other AXI inputs         setup  +177.3       +208.0
   AXI outputs              setup  +163.5       +143.4
   AHB and ``irq``          setup  +121.9       +245.3
   strip stations           setup  +92.6        +82.8
   strip stations           hold   +17.6        +18.8
   clock gating             setup  +97.8        +37.9
   clock gating             hold   +70.2        +57.7
   outside the classes      setup  +32.2        +27.6
   all paths                hold   +15.3        +15.0
   =======================  =====  ===========  ===========

Sign-off gives the AXI ready class +33.9 ps at SS (``axi_awready`` to ``u_stream.aw_beat_q[3]``,
with no hold buffer on the path), against +4.9 ps in release 2.2; the worst setup of the run is
+33.5 ps (``scan_en``) and the worst hold +14.7 ps at FF; shift mode has +525.5 ps. The clock gating
class is the enables and test inputs of all 45 gates; its worst setup is ``scan_mode`` into bank 4's
memory gate.

Power
-----

.. table:: Sign-off power figures (mW; ``make lp-power-plan`` on the two sign-off folders)

   ===========================  ===========  ===========
   Figure                       Release 2.2  Release 3.0
   ===========================  ===========  ===========
   ``power_mw``                 207.213      128.021
   macros                       155.684      81.560
   clock network                12.002       11.164
   sequential                   26.620       23.345
   combinational                12.907       11.951
   leakage                      2.652        2.664
   ``workload_energy_nj`` (nJ)  33,461.4     20,673.3
   static drop (worse rail)     1.14%        1.02%
   ===========================  ===========  ===========

Each memory's power from the per-instance table against the plan's estimate (release 2.2's power
less the expected saving of its gate, ``runs/lp-1.rst``) is within 10%: the banks 0.55 to 0.60 mW
each against 0.60, the row buffers 0.70 to 0.71 against 0.71, the forward table 1.78 against 1.78
and the inverse table 0.96 against 0.96. The bank output stations fell from 2.63 to 0.28 mW and
the stream write words from 0.53 to 0.04 mW, and the clock tree from 12.0 to 11.2 mW with 119 more
buffers and 35 more gates. The first block takes 49,023 cycles, release 2.2's count.

Mutants
-------

The draw on release 3.0's RTL caught 27 of 30 and 17 of 20 in control logic. Survivor 18 ties row
buffer 6's read gate enable high, so the buffer's read clock runs on every edge: the function is
unchanged and the power rises by about 2.9 mW (its pin's clock energy, 3.23 mW at every edge,
on the 91.5% of edges without a read; figured from the two releases' per-instance tables, not
run). The draw was not changed. Survivors 8, 22, 99, 101 and 107 are the five of earlier releases.

Other figures
-------------

- Spare field: 1,010 cells in its clusters at the 24 um cover, 1.64% of the 61,400 synthesized
  cells (release 2.1: 858 cells, 1.39%); the farthest cell 28.5 um from a cluster.
- Hold cells on the nets into the macros' data inputs: 657 (release 2.2: 1,128); hold at the SRAM
  edge at FF 22.0 to 37.5 ps (release 2.2: 24.3 to 29.5 ps).
- Memory gates: 26 ICGx8DC, 25 tapped two stages above their stations' leaf and one three, with
  0.6 to 18.2 ps left late at SS on the leaf's registers; macro pins against their stations from
  -89.5 ps (row buffer 6, early) to +17.9 ps at SS.
- Cell area 13,669.8 um2, 93,609 standard cells placed, SLVT 19.67%.

The release bars
----------------

The sign-off command's release run on the same clone and build folder (``signoff run
signoff/gdynia_pa_lp.toml --release``, with ``runs/signoff.csv`` as the sign-off had written it, the
same as committed) passed, lock and record included, in 2,948 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gdynia_pa_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two more DRC draws (``--only drc --seed 2`` and ``--seed 3``, 156 other windows each) passed: ``PASS  drc  3 of 3 items
passed`` in each.

What was not checked
--------------------

- ``make signoff`` did not run in one piece on ``f65d508``; releases 1.0 to 2.2 were signed off in
  the full run of ``69f7887``, whose stage inputs for them are the same. So the release bars above
  ran on a candidate, and no release commit is named.
- The power figure of survivor 18 is computed, not run.
