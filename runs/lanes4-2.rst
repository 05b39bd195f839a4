Lanes4 2: the full run of f24f5a5 and release 4.0's sign-off
=============================================================

``make signoff THREADS=8 SIGNOFF_FIRST_FLAGS=--record`` ran on a clean clone of ``f24f5a5`` with an
empty build folder (``/var/cache/gdynia_pa/build40``), from 15:02 UTC, with nothing else on the
machine. It is the first run of the schedule of ``runs/lanes4-1.rst``: two lines under
``make -j 2``, CPUs 0-7 and 8-14. Release 4.0's layout and sign-off came first on the first line.

The run ended at 19:32 after 4 h 30 min, with exit 0, and took 49,207 MB of the build folder (72 GB
free at its start, 24 GB left). Every level passed the sign-off command and every own check:

.. code-block:: text

   SIGNOFF PASS gdynia_pa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_lanes4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: the run took 49207 MB in build, 24G left
   signoff: the CPUs worked 53.6 h and waited 5.3 h for the host (steal, 9%)

The first line recorded its four levels' figures (``--record``: 4.0, 2.1, 1.1 and 1.0); only
release 4.0's rows are new in ``runs/signoff.csv``, and the other three wrote the figures that they
had. The second line's levels passed their record checks against the file. The DEFs of releases
1.0 to 3.0 are byte-equal to those of the full run of ``5e638b1`` (``b1304c7d``, ``f1e4e8f7``,
``fb49cae4``, ``dcfc633b``, ``480831bc`` and ``72a2ea4f``).

.. table:: Jobs of the run (``build/signoff_run/times.log``)

   ============  ========  ===================  ======
   Job           CPUs      Start and end (UTC)  Time
   ============  ========  ===================  ======
   layout 4.0    0-7       15:02 to 15:12       10 min
   layout 3.0    8-14      15:02 to 15:11       9 min
   layout 1.0    8-14      15:11 to 15:18       7 min
   layout 1.1    8-14      15:18 to 15:22       4 min
   layout 2.0    8-14      15:22 to 15:33       10 min
   layout 2.1    8-14      15:33 to 15:42       10 min
   layout 2.2    8-14      15:42 to 15:47       5 min
   sign-off 4.0  0-7       15:12 to 16:41       90 min
   sign-off 3.0  8-14      15:47 to 17:06       79 min
   sign-off 2.1  0-7       16:41 to 17:39       57 min
   sign-off 2.2  8-14      17:06 to 18:28       82 min
   sign-off 1.1  0-7       17:39 to 18:41       62 min
   sign-off 2.0  8-14      18:28 to 19:26       59 min
   sign-off 1.0  0-7       18:41 to 19:32       51 min
   all           0-14      15:02 to 19:32       270 min
   ============  ========  ===================  ======

The run took 4 h 30 min against the five hours of G-10 and the 6 h 39 min that the schedule would
take at the host's pace of release 3.0's full run. The host withheld 9% of the CPUs' time over it,
against 22% over release 3.0's day, so the time of a full run still depends on the host.

Release 4.0's sign-off
----------------------

Release 4.0's layout took 10 minutes (15:02 to 15:12, with its views), and its DEF is byte-equal to
the chosen layout of ``runs/lanes4-1.rst`` (md5 ``b5674712``). Release 3.0's DEF, rebuilt on the
second line, is byte-equal to the full run of ``5e638b1`` (md5 ``72a2ea4f``). ``make signoff-4.0``
ran from 15:12 to 16:41 (90 minutes, of which the sign-off command took 86) and passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 854 s
   PASS  slack        42 of 42 items passed, 2305 s
   PASS  power        4 of 4 items passed, 2881 s
   PASS  gatesim      24 of 24 items passed, 4402 s
   PASS  ir           2 of 2 items passed, 4577 s
   PASS  mutants      2 of 2 items passed, 4780 s
   PASS  drc          3 of 3 items passed, 5067 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gdynia_pa_lanes4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote release 4.0's 14 figures to ``runs/signoff.csv`` (``--record``), so its own record
check had nothing to compare. Every own check passed on the layout: the clock report, the floorplan
and placement checks (the netlist's own starting utilization 55.9% beside the frozen outline's
51.5%), scan shift through all eight chains (3,075 flops on chains 0 to 5, 3,072 on chain 6, 341 on
chain 7), control outputs known after reset, the Vt mix (SLVT 21.07%), exactly two pass-through
stages on all 265 bits, the bank latency on the read tag on the RTL and on the netlist (six cycles
from every bank to lanes 0 to 3 and both stream channels) and in routed timing, the clock slew, the
hand-off netlist proved equal to the RTL, the views against flat timing (within 0.53 ps), the
insertion report, the SLVT share by unit, the revision (0x05), the spare field (1,105 cells in 58
clusters, every cell within 25.3 um of one), the spare list, and the views against release 3.0's
(the abstract and the four pin tables equal, 10,247 arcs changed).

.. table:: Release 4.0's goals

   ==========================  ========  ===========  ===================
   Figure                      Bound     Release 4.0  Release 3.0
   ==========================  ========  ===========  ===================
   ``bench_block4k_cycles``    32,000    25,345       49,023
   ``die_area_um2``            72,261    72,261       72,261
   ``power_mw``                180       161.2        128.0
   ``workload_energy_nj``      15,000    13,305       20,673
   ==========================  ========  ===========  ===================

Timing
------

Sign-off's worst setup at SS is +11.8 ps (``scan_en`` into a factor generator's multiplier, in func
mode), the worst hold +14.9 ps at FF, and shift mode has +525.2 ps. The AXI ready class stands at
+27.8 ps at SS (``axi_wready`` into the write beat registers). The flow's class table at the finish
stage:

.. table:: Path classes at the finish stage, release 4.0 against release 3.0 (ps, setup at SS, hold at FF)

   =======================  =====  ===========  ===========
   Class                    Check  Release 3.0  Release 4.0
   =======================  =====  ===========  ===========
   lane multipliers         setup  +72.0        +38.9
   factor multipliers       setup  +68.4        +51.1
   power multiplier         setup  +45.4        +44.7
   func scan enable         setup  +34.5        +15.4
   AXI ready inputs         setup  +25.8        +26.3
   pass-through output hop  setup  +37.2        +68.2
   pass-through input hop   setup  +70.5        +64.9
   AXI other inputs         setup  +208.0       +159.8
   AXI outputs              setup  +143.4       +162.3
   AHB and ``irq``          setup  +245.3       +202.0
   strip stations           setup  +82.8        +77.1
   strip stations           hold   +18.8        +16.1
   clock gating             setup  +37.9        +24.6
   clock gating             hold   +57.7        +75.3
   outside the classes      setup  +27.6        +24.1
   all paths                hold   +15.0        +15.1
   =======================  =====  ===========  ===========

.. table:: Station hops, worst over the eight banks (``make lanes4-check-bank-latency``, routed, ps)

   =================  ===========  ===========  ===========  ===========
   Station            Setup, 3.0   Setup, 4.0   Hold, 3.0    Hold, 4.0
   =================  ===========  ===========  ===========  ===========
   ``bank_addr_q``    270.3        207.0        45.0         43.5
   SRAM edge          439.1        407.2        22.0         25.0
   ``bank_out_q``     387.9        286.9        150.2        158.5
   ``xbar_in_q``      552.1        533.0        21.8         22.1
   ``xbar_out_q``     316.0        197.0        22.7         22.3
   ``operand_q``      573.2        564.4        19.2         16.3
   crossbar select    133.2        77.1         55.6         40.4
   =================  ===========  ===========  ===========  ===========

The SRAM edge and ``bank_out_q`` rest on the SRAM's typical-only model, so they are estimates. The
farthest bank from the lanes' operand registers is bank 5, 216.0 um away (release 3.0: 212.8 um),
and it returns in six cycles like every other.

The memory gates' taps (G-11). The insertion report puts every macro clock pin within the ranges
below of its own stations (ps, pin less the mean of the registers that launch into or capture from
the macro). The row buffers, which landed up to 89.5 ps early in release 3.0, now land within
13 ps. The hold cells on the nets into the macros' data inputs fell from 657 to 388, and hold at the
SRAM edge at FF rose from 22.0 to 25.0 ps at worst.

.. table:: Macro clock pins against their stations

   ==============  ===============  ===============  ===============  ===============
   Macros          3.0, SS          3.0, FF          4.0, SS          4.0, FF
   ==============  ===============  ===============  ===============  ===============
   strip banks     -11.0 to +17.9   -11.2 to +19.4   -10.4 to +4.1    -8.0 to +6.2
   row buffers     -89.5 to -1.4    -64.6 to -3.4    -13.0 to +14.5   -15.9 to +9.4
   twiddle tables  +10.3 to +12.1   +11.4 to +13.0   +6.2 to +8.1     +8.2 to +9.9
   ==============  ===============  ===============  ===============  ===============

Power against the estimate (L4-2)
---------------------------------

``make lanes4-power-estimate`` redoes the estimate of ``runs/lanes4-1.rst`` at the measured
workload time of 82,559 ns and sets the sign-off figures beside it. Both leave the leakage in its own
row here, so the kinds add up to ``power_mw``.

.. table:: Workload power at TT by kind, estimate and sign-off (mW)

   ==============  ===========  ===========  ==========
   Kind            Estimate     Sign-off     Difference
   ==============  ===========  ===========  ==========
   macros          89.4         87.1         -2.6%
   clock network   13.9         15.4         +10.8%
   sequential      32.2         36.2         +12.4%
   combinational   19.5         19.7         +1.0%
   leakage         2.8          2.8          0
   ``power_mw``    157.8        161.2        +2.2%
   energy (nJ)     13,030       13,305       +2.1%
   ==============  ===========  ===========  ==========

Two kinds miss the estimate by more than 10%:

- Clock network, +1.5 mW: the tree has 1,294 clock buffers against release 3.0's 967 (+34%) for 28%
  more registers, and they draw 15.3 mW against 11.1 mW. The estimate scaled the tree with the copies
  of the units that it drives (+25%). The registers spread over a central region 20 um wider, and
  factor generators 0 and 2 reach into the west channel and gap, so the leaves are more and longer.
- Sequential, +4.0 mW: by unit, the strip memory's registers draw 12.2 mW against release 3.0's 9.5
  mW, the lanes' 13.4 mW against twice release 3.0's 6.1 mW, and the stream unit's, the sequencer's
  and the twiddle unit's about a third more than release 3.0's. The estimate split each register's
  power into a per-edge floor (an ungated register's clock pin without a data change) and a part
  that follows the data, and kept the data part's energy; the sign-off charges these registers more
  per edge at four lanes. The split was not checked against a register's own Liberty tables, so the
  cause is known by unit only.

The static drop at the new power is 1.64% on VSS and 1.63% on VDD (11.5 mV), against 1.02% in
release 3.0 and the 3% limit.

Repair buffers by cause (G-12)
------------------------------

``make lanes4-buffers-by-cause`` on release 4.0's finished database (the same DEF as the full run's,
rebuilt byte for byte in a second build folder), against release 3.0's count of ``runs/lanes4-1.rst``:

.. table:: Repair buffers by cause, release 3.0 and release 4.0

   ==============  ======  ======  ===========  ===========
   Cause           3.0     4.0     4.0 placed   4.0 (um2)
   ==============  ======  ======  ===========  ===========
   station hops    1,913   2,860   2.22%        222.5
   scan hops       11,399  18,617  14.42%       1,458.3
   port paths      2,108   2,400   1.86%        195.7
   macro inputs    5,116   5,225   4.05%        433.2
   setup repair    5,947   8,917   6.91%        578.8
   other           1,235   1,850   1.43%        143.5
   all             27,718  39,869  30.88%       3,032.0
   ==============  ======  ======  ===========  ===========

The scan hops grew by 7,218, more than twice the 3,000 that the plan record expected, and are now
the largest cause by far; the chains were not reordered by leaf. The station-referenced memory gate
taps held the macro inputs' buffers level (5,225 against 5,116) while the hold cells on the nets
into the macros' data inputs fell from 657 to 388. The station hops grew with ``operand_q`` (599)
and ``xbar_in_q`` (1,532).

Function at four lanes
----------------------

The bench passed on the RTL (16 of 16) and on both netlists (24 of 24 runs of ``gatesim``).
Coverage is 99.76% of lines and 99.69% of branches; the two uncovered arms are the hazard check's
"previous frame writes word A" and "factor run start against the previous frame" (``gpa_seq.sv``
lines 467 and 473), which no run takes at four lanes. The hold that acts, "the frame before last
writes word B" (line 470), is taken 896 times in the workload run (128 holds of 7 cycles), and the
hold monitor counts 32 held frames in each 4,096-bit block, the model's count (``make
lanes4-holds``). The mutants were drawn on release 4.0's RTL: 27 of 30 caught, 15 of 20 in control
logic, with one more proved equivalent. The survivors:

.. table:: Surviving mutants of release 4.0

   ====  ===================================================  ============================================
   No.   Mutation                                             Reason
   ====  ===================================================  ============================================
   9     ``u_stream.u_ar_main.inner_q[3]`` stuck at 1         carried from release 1.0: cannot change a
                                                              port, by a proof
   18    row buffer 6's read gate enable stuck at 1           opens a memory gate on every edge: power
                                                              only (about 2.7 mW, computed); ``make
                                                              lp-duty-mutant`` catches it (G-14)
   22    a bit of the inverse table's write data inverted     carried: the odd inverse entries are read
                                                              only in P4 and P5 at k = 1024, which no
                                                              bench run reaches
   96    lane 2's ``x_word`` loaded on every cycle            new at four lanes: each extra load is
                                                              overwritten by the next cycle's shift
                                                              before any read, so no output changes
   102   lane 3's ``operand_count`` reset to 1                new at four lanes: the counter reaches 7
                                                              within 7 cycles, and no frame comes before
                                                              ``tw_ready``, 1,033 cycles after reset
   103   ``u_stream.half_q`` loaded on every command cycle    carried: cannot change a port, by reasoning
                                                              backed by assertions that never fired
   105   lane 0's ``out_a`` with ``result_words`` at 0        carried: as 103
   110   the sequencer's context state set on every setup     carried: unobservable by reasoning; its
                                                              proof did not finish
   ====  ===================================================  ============================================

Mutants 96 and 102 change no value that any port or register read can see in a reachable state, so
no test at the ports can catch them. Mutant 18 opens a gate more often and changes power alone.

Survivor 18 and the duty check (G-14). ``make lp-duty-mutant`` runs the duty monitor, which counts
the edges at every gated macro clock pin against that pin's own enable, on two copies of release
3.0's sources: as they are, and with ``tests/cases/rowbuf_read_gate_open.patch``, which ties row
buffer 6's read gate enable high. Both pass the bench. The first passes the duty check over 193,870
edges; the second fails it at that pin alone:

.. code-block:: text

   duty: MISS u_stream.u_cornerturn.g_buffer[6].u_rowbuf.u_ram/rclk saw 193870 edges at its pin, 16384 expected with gated pins
   DUTY FAIL 1 misses

The duty monitor declares ``LANES = 2``, so it was not run on release 4.0's sources.

Release 3.0's function checks at four lanes ran on release 4.0's sources before the full run: the
open-memory workload passes, its two planted late reads fail it, and both strip faults fail both
bank latency benches (``make lanes4-open-workload``, ``lanes4-open-plants``,
``lanes4-latency-faults``).

Not run or not judged
---------------------

- The DRC deck ran on 156 of the die's 780 windows, as in every release.
- The macro timing and power rest on the kit's abstract SRAM views, so the figures that touch the
  macros are estimates.
