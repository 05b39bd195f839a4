Sign-off 3: full run of the release commit
==========================================

``make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``1f161d9`` rebuilt every stage from the RTL to the GDS and the hand-off views, ran the sign-off
command in full and then the project's own checks. It took 46 minutes and ended with exit 0. The
layout is that of ``layout-3.rst`` with the bench's ``first_pass`` run added; the flow gave the same
slack and the same clean route as there.

Closing lines of the sign-off report::

   PASS  slack        42 of 42 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1445 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  routing      6 of 6 items passed, 2371 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_block4k_cycles=49065 synth_cells=61506 die_area_um2=72261 ...
     power_mw=180.6 period_ns=0.943 setup_slack_ns=0.035612 hold_slack_ns=0.013569 ...
   SIGNOFF PASS gdynia_pa: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
     levels, faults, record

``lock`` was not applicable in that checkout, which has no copy of the locked limits beside it; the
release run (``release-1.rst``) compared them.

.. table:: Figures of the run

   ====================================  ============================================================
   Figure                                Result
   ====================================  ============================================================
   Setup, worst of func and shift        +35.6 ps at SS (func, a factor generator's multiplier)
   Hold, worst                           +13.6 ps at FF (``axi_rdata[207]`` to its port register)
   Scan enable in func mode              +61.5 ps at SS (``scan_en`` to ``u_seq.fac_exponent[20]``)
   Clock ``clk`` at SS                   insertion 218.9 to 251.3 ps, skew 32.4 ps; port skew 18.0 ps
   Clock slew at TT                      28.7 ps at the sinks (limit 60 ps)
   Static drop                           VDD 1.17% (8.2 mV), VSS 0.98% (6.8 mV)
   Power, test=workload at TT            180.6 mW, of which macros 137.1 mW, clock 9.5 mW
   Router markers, shorts, opens         0, 0, 0 of 98,772 nets
   DRC markers of the judged rules       0 (the deck ran on 156 of 780 windows)
   LVS                                   0 shorts, 0 opens, 0 ports without their label
   Cells                                 61,506 synthesized, 16,988 registers
   Block of 4,096 bits                   49,065 cycles (goal at most 64,000)
   Coverage                              lines 99.64%, branches 99.53%
   Mutants caught                        28 of 30, and 17 of 20 in control logic
   Gate-level runs                       11 runs on both netlists, each from three random starts
                                         and all ones
   ====================================  ============================================================

The project's own checks (``make own-checks``, ``lec-final``, ``check-views``, ``bank-latency-note``)
then passed: every scan chain shifted its pattern, no control output was unknown after reset, SLVT
was 5.1% of the cells, every pass-through bit passes exactly two stages, the bank read takes 6 cycles
for every bank and destination on the RTL and on the routed netlist with every station met at SS and
FF, the hand-off netlist proved equal to the RTL, and the views read back (``release-1.rst``).

What was not judged: DRC ran on a sample of windows drawn by the sign-off command (156 of 780), and
the SRAMs are black boxes in the GDS and in LVS, taken as their LEF pins. The macros' timing views
exist at the typical corner only, so paths that touch them are estimates at SS and FF.
