Grade 5: the levers on release 1.1's pins, and the sign-off of release 2.0
==========================================================================

Sign-off run A: the layout of run 4c
------------------------------------

``signoff run signoff/gdynia_pa_1200.toml -D build=build -j 8`` on the layout of run 4c
(``runs/grade-4.rst``, floorplan A, commit ``4122da2``) printed ``SIGNOFF FAIL gdynia_pa_1200
(not signed off): 28 passed; failed: frozen, record``. Every check but two passed, slack among them
(setup +26.1 ps at SS, hold +14.6 ps at FF), with 207.0 mW and a drop of 1.55%. ``record`` failed
because ``runs/signoff.csv`` had no row for the grade yet. ``frozen`` failed on the drop-in:

::

   FAIL  frozen       1 of 3 items passed, 350 s
        fail pins: 755 changes: ahb_haddr[0] (was M5 117.936 189.996 117.96 190.08, is M7 253.888 190.011 253.92 190.08), ...
        fail pin_order: 716 changes: ahb_haddr[0] (was top edge after ahb_haddr[6], is top edge after ahb_haddr[4]), ...

The floorplan places every pin but the pass-through's by query, from the netlist, so the grade's
netlist had moved 755 of them. Fix: ``flow/grade_1200_pins.tcl`` places release 1.1's pins box by
box, exactly (``flow/pins_1.1.tcl``, written by ``scripts/pin_placement.py`` from release 1.1's
DEF; a first version that placed them with place_pin by centre and size left 380 of the M7 pins 1 nm
taller, which the frozen check showed, and was replaced before any judged run). The hclk register
region moved with the hclk pin, from x 240 to 278 um to x 98 to 142 um on the north edge. This is
floorplan B of ``runs/grade-1.rst``.

The levers on floorplan B
-------------------------

The lever set of run 4c was run on floorplan B (commit ``955300f``; the same layout as the full run
below, whose DEF is byte for byte the same). Global route had no overflow; detailed routing left
192 violations, which the ECO stage's routing cleared (0 after it, 605 nets rerouted, 4,029 cells
added or resized, 59 ports buffered).

.. table:: Worst slack of each class (ps): A after the ECO stage (4c), B without levers at global route, and B with the levers after detailed routing and after the ECO stage

   =====================  ======  ===========  =========  ======
   Class                  A, 4c   B, no lever  B, routed  B, ECO
   =====================  ======  ===========  =========  ======
   lane multiplier        +56.6   +9.3         +68.7      +68.6
   factor multiplier      +68.9   +7.3         +50.5      +50.5
   power multiplier       +61.1   +6.7         +52.5      +52.4
   ``scan_en`` in func    +24.0   -1.4         +36.7      +34.1
   AXI ready inputs       +50.4   +30.5        +64.8      +35.0
   pass-through output    +37.4   +31.2        +50.1      +50.0
   pass-through input     +48.8   +43.6        +70.0      +70.1
   other AXI inputs       +217.8  +191.3       +225.7     +203.4
   AXI outputs            +191.2  +189.3       +191.4     +191.2
   AHB-Lite and ``irq``   +218.4  +268.0       +271.8     +230.9
   strip stations         +80.3   +94.5        +97.9      +97.8
   strip stations (hold)  +17.1   +15.0        +14.1      +16.2
   all paths              +21.0   -1.4         +20.1      +20.2
   all paths (hold)       +15.1   +15.0        -3.0       +15.5
   =====================  ======  ===========  =========  ======

.. image:: grade-5.png

``runs/grade-5.png`` (``make grade-picture`` on the finished DEF) draws each class's worst setup
path after the ECO stage. A first sign-off run on this layout was stopped after 5.6 minutes by the
kernel's out-of-memory killer, while run A's sign-off and the own checks ran beside it; the frozen
check (3 of 3) and drc and lvs, run alone with ``--only``, passed, and the full run below replaced
it.

The full run
------------

``make signoff CPUS=0-7 SIGNOFF_GRADE_CPUS=8-14 THREADS=8 SIGNOFF_GRADE_FLAGS=--record`` on a clean
checkout of commit ``175a03f`` (build folder empty at the start) took 86 minutes and ended with exit 0. It
built release 1.0 from the RTL and release 1.1's change on it, then signed off releases 1.0 and 1.1 on
CPUs 0 to 7 and built and signed off the grade on CPUs 8 to 14, side by side, each at 8 threads.

- The rebuilt DEFs of releases 1.0 and 1.1 are byte for byte their releases' DEFs (``cmp`` against
  the DEFs of release 1.1's full run).
- ``SIGNOFF PASS gdynia_pa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults``.
- ``SIGNOFF PASS gdynia_pa_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels,
  faults``; ``record`` now compares release 1.1's row too.
- ``SIGNOFF PASS gdynia_pa_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults,
  record``, with ``--record`` writing the grade's 14 figures to ``runs/signoff.csv``. ``lock``
  was not applicable in that checkout, which has no copy of the locked files beside it; the release
  run compares them (``runs/release-3.rst``).
- Every own check passed on all three layouts. The notes of the run carry the commit as
  ``175a03f-dirty``, because ``--record`` had rewritten ``runs/signoff.csv`` before the own
  checks ran.

Closing lines of the grade's sign-off report::

   PASS  frozen       3 of 3 items passed, 452 s
   PASS  slack        42 of 42 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  mutants      2 of 2 items passed, 2099 s
   PASS  routing      6 of 6 items passed, 2521 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_block4k_cycles=49023 synth_cells=61633 die_area_um2=72261 core_area_um2=69816
     cell_area_um2=13203 wire_length_um=1.1215e+06 power_mw=206.85 period_ns=0.833
     setup_slack_ns=0.028781 hold_slack_ns=0.013307 timed_endpoints=92286 exceptions=14 ...
   SIGNOFF PASS gdynia_pa_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. table:: Figures of the grade in the full run

   ====================================  ============================================================
   Figure                                Result
   ====================================  ============================================================
   Setup, func, SS / TT / FF             +28.8 / +121.2 / +165.7 ps
   Setup, shift, SS                      +553.4 ps
   Hold, FF / TT / SS (both modes)       +13.3 / +23.1 / +33.5 ps
   Clock ``clk`` at SS                   mean arrival 196.4 ps at the registers, skew 19.9 ps, port
                                         skew 10.1 ps
   Clock slew at TT                      27.1 ps at the sinks (limit 60 ps)
   Static drop                           VDD 1.44% (10.1 mV), VSS 0.89% (6.2 mV)
   Power, test=workload at TT            206.9 mW, of which macros 155.7 mW, clock 11.9 mW, leakage
                                         2.6 mW
   Router and DRC markers                0 of 94,212 signal nets, 0 (the deck ran on 156 of 780
                                         windows)
   LVS                                   0 shorts, 0 opens, 0 ports without their label
   Frozen                                pins, pin order and outline equal to release 1.1's
   Cells                                 61,633 synthesized, 16,990 registers, 87,958 placed
   Block of 4,096 bits                   49,023 cycles (goal at most 64,000)
   Coverage                              lines 99.64%, branches 99.53%
   Mutants caught                        28 of 30, 17 of 20 in control logic (drawn on the grade's RTL;
                                         the same survivors as release 1.1)
   Gate-level runs                       12 runs on both netlists (24 of 24)
   ====================================  ============================================================

The own checks on the grade's layout (``make signoff-2.0``):

- Scan shift: 8 of 8 chains returned their pattern (chains 0 to 5 with 2,379 flops, 6 with 2,378,
  chain 7 on hclk with 334). Control outputs after reset: 0 unknown.
- Vt mix: SLVT on 19.95% of the standard cells (at most 35%). By unit (``make vt-by-unit``):

  ::

     unit                      cells     SLVT   share
     clock trees                 848      848  100.0%
     lanes                     15541     4431   28.5%
     link                       1126       24    2.1%
     passthru                   1749      425   24.3%
     ports                       926      279   30.1%
     regs                       1698        3    0.2%
     reset synchronizers          17        2   11.8%
     scan_en tree               1934     1934  100.0%
     seq                        1694       36    2.1%
     stream                    17091     2621   15.3%
     strip                     30722      319    1.0%
     twiddle                   14612     6627   45.4%
     all                       87958    17549   20.0%

  Cells without a unit in their name take the unit of the first register, macro or port that their
  output reaches; "ports" are cells that drive an output port, "clock trees" the SLVT clock buffers
  and "scan_en tree" the planned tree's buffers.
- Pass-through: all 265 bits through exactly two clk flops.
- Bank read latency: 6 cycles for every bank to every lane and stream channel on the RTL (1,068
  reads) and on the routed netlist (1,068 reads); every station met, the worst setup +274.7 ps at SS
  (bank 4, ``bank_addr_q``) and the worst hold +16.2 ps at FF (bank 3, ``xbar_in_q``); release
  1.1: +389.1 ps and +16.6 ps (``doc/bank_latency_2.0.rst``).
- Clock tree (``make signoff-clock``): 17,016 sink pins, worst sink slew 44.3 ps at SS, 0 over
  60 ps; 858 tree pins, worst 59.2 ps; hclk insertion 91.2 to 94.6 ps at SS.
- Floorplan and placement checks: all pass (outline 380.16 x 190.08 um, 51.5% at the start).
- Equivalence of the hand-off netlist with the grade's RTL: EQUIVALENT (``make grade-lec-final``).
- Views read back (``make grade-check-views``): LEF and GDS agree on the outline and the 1,295
  signal pins; each model's slack agrees with flat timing within 0.55 ps (SS), 0.39 ps (TT),
  0.27 ps (FF) and 0.55 ps (shift at SS).
- Insertion and port timing (``make grade-insertion-report``): every corner read; the tables are in
  the integration notes' section on release 2.0.
- Views against release 1.1's (``make grade-compare-views``): the LEF's outline and pins and the
  four pin tables equal release 1.1's. The full run compared the arcs of ``ahb_*`` and ``irq``
  (688 arcs, all changed, the new layout); the same target at the release commit compares every
  port group (``axi_*``, ``pt_*``, ``ahb_*``, ``irq``, ``scan_*``; 2,564 arcs a functional
  model, 2,558 in shift, all changed). The worst entries at SS in functional mode: clock-to-output
  late 824.3 ps in 1.1 and 760.7 ps in 2.0, setup 645.9 and 701.6 ps, hold 212.9 and 161.2 ps.

What was not judged: DRC ran on a sample of windows drawn by the sign-off command (156 of 780), and
the SRAMs are black boxes in the GDS and in LVS, taken as their LEF pins. The macros' timing views
exist at the typical corner only, so paths that touch them are estimates at SS and FF. The sign-off
``routing`` check held the planned tree's double-width trunk nets to the LEF's spacing, not to
their own rule's.
