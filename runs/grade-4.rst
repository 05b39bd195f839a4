Grade 4: the hclk insertion and the tree's sizes
================================================

The planned tree of ``scan_en`` (``runs/grade-3.rst``) left the class about 15 to 23 ps short
after the ECO stage. Its budget counts from the hclk tree's mean insertion (400 ps after it), and
that insertion was 138 ps. These runs take the plan's levers 2 and 3 to that origin, and let repair
size the tree. All are on floorplan A, judged after the ECO stage by the class table
(``build/g1200/eco/reports/classes.txt``); the settings of 4a and 4b were not committed one by
one, and 4c is commit ``4122da2``.

- 4a, lever 2: the hclk registers kept in a region beside the hclk pin and the AHB-Lite pins
  (``flow/regions.tcl``, setting ``register_regions``). Timing-driven placement had pulled the
  register file 90 um south, toward the core that reads its configuration. With 336 registers in a
  38 x 38 um region the hclk tree's mean insertion fell from 138.5 to 125.6 ps: its three LVT stages
  (root BUFx24, BUFx16f, leaf BUFx8) remained. ``scan_en`` -14.4 ps.
- 4b, lever 3: the clock trees built from SLVT buffers (``cts_buffers``, ``cts_root_buffer``), and
  the tree's leaves on BUFx12f with 16 loads. The hclk reference insertion fell to 108.8 ps; the clk
  tree's insertion is 117 to 259 ps (the largest at a bank's clock pin). ``scan_en`` -2.7 ps.
- 4c: the tree's nets stay dont-touch, so repair cannot restring them, but its buffers are left to
  repair's sizing. Repair sized many of them down (the root to BUFx12f, a leaf to BUFx10), which
  their lighter inputs made faster: ``scan_en`` +24.0 ps, every class met, worst setup +21.0 ps at
  SS (``u_link.cycle_count``), hold +15.1 ps at FF, SLVT 19.8% of the cells.

.. table:: Worst slack of each class (ps) after the ECO stage on floorplan A

   =====================  ======  ======  ======  ======
   Class                  3j      4a      4b      4c
   =====================  ======  ======  ======  ======
   lane multiplier        +50.5   +48.4   +53.9   +56.6
   factor multiplier      +42.6   +54.0   +61.6   +68.9
   power multiplier       +43.6   +43.5   +47.9   +61.1
   ``scan_en`` in func    -22.7   -14.4   -2.7    +24.0
   AXI ready inputs       +14.5   +15.6   +12.1   +50.4
   pass-through output    +33.3   +37.2   +42.5   +37.4
   pass-through input     +107.5  +65.1   +64.0   +48.8
   other AXI inputs       +163.5  +199.1  +235.7  +217.8
   AXI outputs            +214.2  +183.4  +187.5  +191.2
   AHB-Lite and ``irq``   +206.1  +194.9  +215.6  +218.4
   strip stations         +128.8  +95.5   +62.0   +80.3
   strip stations (hold)  +16.9   +16.7   +17.6   +17.1
   all paths              -22.7   -14.4   -2.7    +21.0
   all paths (hold)       +15.2   +15.1   +15.1   +15.1
   =====================  ======  ======  ======  ======

4c was the layout of the grade's first sign-off run (``runs/grade-5.rst``), which failed the
frozen check on its pins: the floorplan had placed them anew. The levers were then run on
floorplan B, with release 1.1's pins (``runs/grade-5.rst``); the region moved with the hclk pin
to the north edge at x 98 to 142 um.
