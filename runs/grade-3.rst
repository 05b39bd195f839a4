Grade 3: a planned tree for scan_en
===================================

Lever 2 of the grade's plan (``runs/grade-1.rst``), placement, for the class that lever 1 did not
close. In func mode scan_en's hclk budget (400 ps after the hclk tree's mean insertion) reaches the
clk registers under the one-period crossing bound of 833 ps, so the tree from the pin (north edge,
x 286 um) to the farthest SE pin (up to 476 um away) has 833 ps less about 140 ps of hclk insertion,
400 ps and about 45 ps of SE setup: about 250 ps. Placement's repair strings the net's repeaters into
chains; on floorplan A the worst chain had 14 stages and took 307 ps after the clock tree.

``flow/signal_tree.tcl`` (setting ``signal_trees``) takes out the repeaters that stand on the
port's net, splits the SE pins into compact groups by halving their box along its longer side, puts
a buffer at the centre of each group, groups the buffers the same way level by level, and drives the
top level from a root beside the pin. All runs are on floorplan A; the settings of the runs were not
committed one by one, and each is described here.

The runs
--------

- 3a (with 2b of ``runs/grade-2.rst``): leaves of 16 SE pins, branches of 8, nothing protected.
  Repair restrung the long upper nets into chains of inverters again: -35.0 ps at global route.
- 3b: the branches and the root kept from repair (dont-touch), the leaves free. Unbuffered, the long
  branch nets were slow: the root's edge to its far branch took 155 ps: -100.5 ps.
- 3c: the trunk (level 2 and up, 4 branches each) routed on the clock layers M4 to M7, as clock nets
  during global routing only and marked as signals again after it (``mark_trunk_nets``): -35.8 ps;
  the root's edge still took 100 ps.
- 3d: the whole tree's nets and buffers kept from repair, the trunk at double width and spacing
  (``trunk_rules``, ``create_ndr``), leaves of 24 and branches of 12. Global route stopped on
  one gcell at (115.1, 95.2) um with its usage at capacity. Not judged.
- 3e and 3f (trunk from level 3; leaves back to 16 and 8) stopped on the same gcell, because the
  global route stage counted a congestion report left over from 3d: the router writes none when
  nothing overflows. The stage now deletes the report before it routes, and the detailed route and
  ECO stages do the same with theirs. Not judged.
- 3g: leaves of 16 on BUFx4f, branches of 8, trunk from level 3 at double width: -13.6 ps. The tree
  took 263 ps: the root 36 ps, the root's edge 76 ps, four branch stages of 29 to 35 ps, and the leaf
  48 ps (16 loads, 61 ps of slew at the SE pins).
- 3h: leaves on BUFx6f; the power unit's operand registers joined the multiplier cone, since the
  power class's worst path ran from the table fetch into them: -6.9 ps at global route, -14.9 ps
  after detailed routing (the root's edge 100 ps on extracted wires) and -15.0 ps after the ECO
  stage, which may not touch the tree.
- 3i: a repeater every 100 um or less along the trunk's edges. The first try placed the repeaters
  from the die's corner, because the root was placed after them; corrected, not judged. Judged:
  -22.4 ps after the ECO stage. A repeater costs about 30 ps, about what the wire it splits took.
- 3j: leaves of 24 on BUFx12f, branches of 12 on BUFx16f, trunk from level 2: -22.7 ps. Halving
  gives the same number of levels, and a leaf spread over a wide group took 50 ps of SE setup.

.. table:: Worst slack of each class (ps) at global route on floorplan A

   =====================  =======  ======  ======  ======  ======
   Class                  3a (2b)  3b      3c      3g      3h
   =====================  =======  ======  ======  ======  ======
   lane multiplier        +65.8    -0.1    +36.6   +17.8   +58.7
   factor multiplier      +65.2    +0.3    +28.1   +19.9   +70.7
   power multiplier       +31.3    -17.8   +6.5    -0.3    +37.4
   ``scan_en`` in func    -35.0    -100.5  -35.8   -13.6   -6.9
   AXI ready inputs       +43.1    +4.1    +16.2   +19.6   +10.6
   pass-through output    +20.6    -48.4   -10.6   +12.4   +19.8
   pass-through input     +61.6    +50.5   +52.4   +57.6   +73.7
   other AXI inputs       +212.2   +189.8  +186.0  +202.3  +166.1
   AXI outputs            +180.6   +190.0  +179.9  +186.7  +197.2
   AHB-Lite and ``irq``   +280.5   +271.8  +251.6  +267.1  +268.4
   strip stations         +107.2   +98.4   +91.0   +109.6  +100.9
   strip stations (hold)  +15.0    +15.0   +15.0   +15.1   +15.1
   all paths              -35.0    -100.5  -35.8   -13.6   -6.9
   all paths (hold)       +15.0    +15.0   +15.0   +15.0   +15.0
   =====================  =======  ======  ======  ======  ======

.. table:: Worst slack of each class (ps) after the ECO stage on floorplan A

   =====================  ======  ======  ======
   Class                  3h      3i      3j
   =====================  ======  ======  ======
   lane multiplier        +62.0   +40.4   +50.5
   factor multiplier      +67.7   +37.9   +42.6
   power multiplier       +54.6   +34.1   +43.6
   ``scan_en`` in func    -15.0   -22.4   -22.7
   AXI ready inputs       +23.4   +9.5    +14.5
   pass-through output    +51.2   +41.0   +33.3
   pass-through input     +97.4   +106.3  +107.5
   other AXI inputs       +157.9  +172.8  +163.5
   AXI outputs            +213.3  +203.7  +214.2
   AHB-Lite and ``irq``   +235.5  +232.5  +206.1
   strip stations         +98.7   +120.1  +128.8
   strip stations (hold)  +16.4   +16.7   +16.9
   all paths              -15.0   -22.4   -22.7
   all paths (hold)       +15.0   +15.1   +15.2
   =====================  ======  ======  ======

What it showed
--------------

A tree of this size needs about nine cells of about 30 ps each from the pin to the farthest SE pin,
265 to 275 ps against about 250 ps of budget. The tree itself could not close the class; the budget's
origin, the hclk tree's mean insertion, is the subject of ``runs/grade-4.rst``. The planned tree
with repeaters every 100 um stayed in the flow, with leaves of 16 on BUFx12f, branches of 12 and a
trunk of 4 from level 2 (the last setting of ``flow/grade_1200.tcl``).
