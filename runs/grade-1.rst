Grade 1: the first placement at 833 ps, and the plan by class
=============================================================

The 1.2 GHz grade (release 2.0) is release 1.1's RTL (the frozen sources with release 1.1's patches)
built for a core clock of 833 ps by the same stage scripts as release 1.0, in ``build/g1200``. This
record gives the worst path of each path class before any of the plan's levers, and the plan for
each class.

What was run
------------

Two baselines, each with release 1.0's flow settings, the grade's sources, its constraints by mode
(``constraints/gdynia_pa_1200_func.sdc``, ``_shift.sdc``) and synthesis for 833 ps, and no lever:

- A, the grade's own pins: ``make grade-global-route GRADE_SETTINGS= BUILD=<scratch> CPUS=0-7
  THREADS=8``. This was the first run of the grade; the floorplan placed the pins itself, as for
  release 1.0. The runs of ``grade-2`` to ``grade-4`` were judged on this floorplan.
- B, release 1.1's pins: ``make grade-global-route GRADE_SETTINGS=flow/grade_1200_pins.tcl
  BUILD=<scratch> CPUS=0-7 THREADS=8``. The first sign-off run of the grade (``grade-5.rst``)
  failed the frozen check on 755 pins, because the floorplan had placed them anew from the grade's
  netlist; ``flow/grade_1200_pins.tcl`` now places release 1.1's pins box by box
  (``flow/pins_1.1.tcl``, written by ``scripts/pin_placement.py`` from release 1.1's DEF).

Both at commit ``955300f``, which reproduces the first run's figures. Every stage writes
``reports/classes.txt`` (``scripts/report_classes.tcl``): setup at SS (0.63 V, 100 C, 5% derates,
30 ps of uncertainty), hold at FF, in the timing state of the stage. At placement the clocks are
ideal, so port paths carry no clock insertion and hold is not judged; from the clock tree on,
clocks are propagated and the port budgets count from each clock's mean insertion. The figures
below were read from those runs' reports.

Synthesis for 833 ps gave 61,651 cells (60,935 for release 1.1's RTL at 943 ps) and met the clock
by its own estimate with 1 ps to spare; the floorplan is sized from release 1.0's cell area, so the
die is 380.16 x 190.08 um as in release 1.1.

The worst path of each class
----------------------------

.. table:: Worst slack of each class (ps) at placement (P), after the clock tree (T) and at global route (G)

   ======================  =====  ======  ======  ======  ======  ======  ======
   Class                   Check  A: P    A: T    A: G    B: P    B: T    B: G
   ======================  =====  ======  ======  ======  ======  ======  ======
   lane multiplier         setup  +46.5   +33.0   -19.4   +27.0   -53.3   +9.3
   factor multiplier       setup  +34.2   +21.5   -27.9   +16.4   -81.7   +7.3
   power multiplier        setup  +37.8   +17.5   -22.1   +26.4   -84.6   +6.7
   ``scan_en`` in func     setup  +61.2   -60.7   -13.1   +31.2   -62.1   -1.4
   AXI ready inputs        setup  +78.5   +43.7   +29.4   +66.7   +9.8    +30.5
   pass-through output     setup  +52.8   +21.6   +18.5   +55.0   -2.8    +31.2
   pass-through input      setup  +104.1  +71.9   +56.6   +63.1   +23.7   +43.6
   other AXI inputs        setup  +363.4  +239.6  +216.2  +358.6  +224.9  +191.3
   AXI outputs             setup  +228.3  +197.0  +209.9  +236.9  +198.7  +189.3
   AHB-Lite and ``irq``    setup  +326.3  +312.3  +316.9  +260.6  +239.5  +268.0
   strip stations          setup  +132.2  +107.4  +107.9  +119.6  +64.6   +94.5
   strip stations          hold   n/a     +15.0   +15.1   n/a     +15.0   +15.0
   all paths               setup  +34.2   -60.7   -27.9   +16.4   -84.6   -1.4
   all paths               hold   n/a     +15.0   +15.0   n/a     +1.2    +15.0
   ======================  =====  ======  ======  ======  ======  ======  ======

SLVT stood at 9.2% of the cells after placement of B: repair swaps Vt on its own.

The picture ``runs/grade-1.png`` draws each class's worst setup path at placement of B on the die,
in its own colour (``make grade-picture``; ports are not drawn, and a few cells of the strip
stations' path are not found in the DEF's components and are left out).

.. image:: grade-1.png

Reading the reports
-------------------

- The multipliers. The worst paths run through the Barrett quotient stage (``u_mul.full`` to
  ``u_mul.quotient``) and the partial products (``u_mul.part_*``), and in the factor generator from
  its recurrence operand (``step``) into the partial products. After the clock tree, repair brings
  them back to +6.7 to +9.3 ps at global route on B, and to -19.4 to -27.9 ps on A. The plan's estimate of about -75 ps assumed release
  1.1's netlist; synthesis for 833 ps restructured the cones. The paths are long chains of full
  adders (``FAx1``) of about 80 ps each at SS, mostly LVT.
- ``scan_en`` in func mode. The worst path is not the clk budget (a fifth of 833 ps after clk's
  mean insertion), which has over 200 ps to spare, but scan_en's hclk budget (400 ps after hclk's
  mean insertion) reaching the clk registers under the one-period crossing bound: 833 ps less
  about 140 ps of hclk insertion, 400 ps and the SE setup time of about 45 ps leaves about 250 ps
  from the pin (north edge, x 286 um) to the farthest SE pin, up to 476 um away. Placement's
  repair strings the net's repeaters into chains of up to 14 stages (307 ps on A after the clock
  tree).
- AXI ready inputs and the pass-through hops stand at +18.5 ps and more at global route.
- The strip stations keep over 60 ps of setup; their hold at FF is the repair's margin of 15 ps.

Plan by class
-------------

The plan below is the one that the runs of ``grade-2`` to ``grade-4`` followed after A. Items 1, 2
(the planned tree) and 4 were taken from A's reports before those runs; the hclk region of item 2 and
the faster clock buffers of item 3 were added during ``grade-3`` and ``grade-4``, when their reports
showed the hclk tree's insertion as the origin of scan_en's budget. This record was written after
those runs, not before the next run; B's figures came later and did not change the plan. Each judged
run is recorded in ``runs/grade-2.rst`` to ``runs/grade-4.rst`` with its class table, and
``runs/grade-5.rst`` holds the lever set on B's floorplan and its sign-off.

1. SLVT by cone (lever 1). The fan-in cones of the five multipliers' registers (two lanes, two
   factor generators, the power unit), the fan-out cone of ``scan_en`` (its buffer tree) and the
   fan-out cones of ``axi_awready``, ``axi_wready`` and ``axi_arready`` take SLVT
   (``flow/vt_cones.tcl``, setting ``vt_cones``). The strip stations stay LVT for their hold. The
   share is reported by unit (``make vt-by-unit``) and must stay under 35%.
2. Placement (lever 2). ``scan_en`` gets a planned tree of a few stages in place of the repair's
   chains (``flow/signal_tree.tcl``, setting ``signal_trees``); added later, the hclk registers get a
   region beside their pin (``flow/regions.tcl``), since scan_en's hclk budget counts from their
   tree's mean insertion.
3. The clock tree (lever 3), if a class still misses: skew; added later, SLVT clock buffers, which
   shorten the hclk tree.
4. RTL only for a class that the first three cannot close, first by rebalancing the five stages of
   the modular multiplier; none is planned.

The grade's goals are the locked limits' (``bench_block4k_cycles`` at most 64,000,
``die_area_um2`` at most 72,261) and the targets of release 1.1 at the grade's clock; no goal of the
project's own is added, so none is set after a run.
