Spares 1: the plan of the spare field and the revision cells
============================================================

Release 2.1 is release 2.0 (the 1.2 GHz grade) laid out anew with a field of spare cells and with
revision cells, so that a fix found after the base layers are fixed can be made in metal alone. The
next change on the finished layout (release 2.2, one ``hclk`` flop and about fifteen gates in the
register file) is the load that the field is sized for. This record was written before the first
judged run of release 2.1. The field's figures below come from the stage helper
(``flow/spare_field.tcl`` with ``flow/spares_2.1.tcl``) run on release 2.0's global placement
(``build/g1200/place/4_global_place.odb`` of the full run of ``175a03f``), which has the same
floorplan, macros and pins. After the first run the grid's row pitch became 36.6 um and the cover
distance 26 um, for more room under the reach (``runs/spares-2.rst``); the tables below are the plan
as it stood before that run.

Grid and clusters
-----------------

The field is made after global placement and before the legalizer, in the global placement stage.
The standard-cell area is the core less the 18 macros grown by their 2 um halo. A cluster stands
only outside the macros grown by 3 um (the halo and the cluster's own width). The design has no
placement channel reserved for the pass-through bus (the bus crosses the banks on M6 and its two
stages are placed by the placer), so the macros are the only keep-outs.

- Grid: 35.54 um across and 40.6 um up, origin at x 47.9 um, y 94.9 um. The columns at x 47.9 and
  332.22 um fall in the middle of the outer bank channels, eight pitches apart, and the row at
  y 94.9 um runs along the middle of the bank gap. Every spot of a grid cell is within 27.0 um of a
  grid point. Grid points inside the macros (grown by 3 um) or inside the fabric clock's register
  region are dropped: 32 remain.
- Fixed clusters (ER-1): three in the fabric clock's register region (x 98 to 142 um, y 146 to
  188 um) at (106, 160), (120, 178) and (134, 160) um, each with two ``hclk`` flops. The grid alone
  would put one point in the region.
- Added clusters: where a spot of the standard-cell area is farther than 27 um from every grid and
  fixed cluster, a cluster is added at the free spot that covers most of the uncovered area: 9, in
  the AXI band under the row buffers, at the mouths of the bank gap and beside the inverse twiddle
  table. The 3 um between 27 and 30 um is left for the legalizer's moves.

.. table:: Cluster points (um), as the stage helper found them on release 2.0's global placement

   =========  ================================================================================
   Clusters   Points
   =========  ================================================================================
   g00-g02    (47.90, 13.70) (190.06, 13.70) (332.22, 13.70)
   g03-g09    (47.90, 54.30) (118.98, 54.30) (154.52, 54.30) (190.06, 54.30) (225.60, 54.30)
              (261.14, 54.30) (332.22, 54.30)
   g10-g20    (12.36, 94.90) (47.90, 94.90) (83.44, 94.90) (118.98, 94.90) (154.52, 94.90)
              (190.06, 94.90) (225.60, 94.90) (261.14, 94.90) (296.68, 94.90) (332.22, 94.90)
              (367.76, 94.90)
   g21-g27    (47.90, 135.50) (118.98, 135.50) (154.52, 135.50) (190.06, 135.50)
              (225.60, 135.50) (261.14, 135.50) (332.22, 135.50)
   g28-g31    (47.90, 176.10) (190.06, 176.10) (261.14, 176.10) (332.22, 176.10)
   g32-g40    added: (123.16, 9.16) (155.16, 5.16) (241.16, 5.16) (277.16, 11.16) (97.16, 11.16)
              (209.16, 3.16) (91.16, 93.16) (277.16, 93.16) (259.16, 149.16)
   h00-h02    fixed: (106, 160) (120, 178) (134, 160)
   =========  ================================================================================

Mix
---

Every cluster holds the same gates, at LVT, because the Vt is a base layer that a metal-only fix
cannot change. Each gate is dont_touch, its inputs are tied low and its output is left open. The
inputs (42 with the flop's data input) are tied in groups of at most 24, the flow's fanout bound,
so each cluster has two tie cells of its own.

.. table:: One cluster

   =====================  ====================  ======
   Kind                   Cell                  Count
   =====================  ====================  ======
   inverter               INVx2_ASAP7_75t_L     2
   NAND2                  NAND2x1_ASAP7_75t_L   2
   NOR2                   NOR2x1_ASAP7_75t_L    4
   AOI22                  AOI22x1_ASAP7_75t_L   1
   OAI22                  OAI22x1_ASAP7_75t_L   1
   XOR2                   XOR2x1_ASAP7_75t_L    1
   AO22                   AO22x1_ASAP7_75t_L    4
   buffer                 BUFx4_ASAP7_75t_L     1
   scan flop              SDFHx1_ASAP7_75t_L    1 (``clk``), 2 in the fixed clusters (``hclk``)
   tie-low                TIELOx1_ASAP7_75t_L   2
   =====================  ====================  ======

Spare flops are the design's scan flop and are not dont_touch, so that the tree builder reaches
them. Each clock pin is joined to its clock port's net before the tree is built, so it lands on an
ungated branch; the scan enable is on ``scan_en``, whose planned tree is built after them; the data
input is tied low. The scan stitch after global placement sorts flops by the clock that reaches
them, so the ``clk`` spares join the seven ``clk`` chains and the ``hclk`` spares the ``hclk`` chain
(ER-2). The ``hclk`` spares are added to the register region's group, so that the legalizer keeps
them there.

.. table:: The field by kind and clock domain

   ==========================  =======  ========  =======
   Kind                        ``clk``  ``hclk``  Total
   ==========================  =======  ========  =======
   gates (16 per cluster)                         704
   scan flops                  41       6         47
   tie-low cells                                  88
   all spare cells                                839
   ==========================  =======  ========  =======

Mapping of release 1.1's change (ER-4)
--------------------------------------

Release 1.1's change took 39 gates and 2 flops. The kit has no 2:1 mux, so a select is built from
an AO22 with the cluster's inverter on the select. Each gate kind of that change is built from the
spare kinds as follows. Unused inputs stay on the tie net, and an AO22 with both B inputs on one net
serves as an AO21.

.. table:: Release 1.1's gates onto the spare kinds

   ==========  =====  ======================================================  ==============================
   Gate        Count  Built as                                                Spare gates each
   ==========  =====  ======================================================  ==============================
   INV         5      INV                                                     1 INV
   AND2        4      AO22, B inputs tied low                                 1 AO22
   AND3        4      AO22 of (AO22 of a, b) and c                            2 AO22
   AND4        1      NOR2 of two NAND2                                       2 NAND2, 1 NOR2
   AND5        3      AO22 of (AND4 as above) and e                           2 NAND2, 1 NOR2, 1 AO22
   OR2         1      INV of NOR2                                             1 NOR2, 1 INV
   OR5         1      INV of NOR2 of (NAND2 of two NOR2) and e                3 NOR2, 1 NAND2, 1 INV
   NOR2        8      NOR2                                                    1 NOR2
   NOR3        2      NOR2 of (INV of NOR2 of a, b) and c                     2 NOR2, 1 INV
   XOR2        1      XOR2                                                    1 XOR2
   AO21        4      AO22 with both B inputs on b                            1 AO22
   AOI21       2      AOI22 with both B inputs on b                           1 AOI22
   AO22        3      AO22                                                    1 AO22
   ==========  =====  ======================================================  ==============================

The change is then 63 spare gates: 9 inverters, 9 NAND2, 20 NOR2, 2 AOI22, 1 XOR2 and 22 AO22, and
2 flops of the unit's clock domain. Four NOR2 and four AO22 in each cluster carry it from six
clusters, and six is the fewest that lie within 60 um of any unit's registers (the fabric clock's
reset synchronizer, beside the north edge and the forward twiddle table).

Sizing rule and expected figures
--------------------------------

.. table:: What the sizing rule expects, from release 2.0's global placement

   ==============================================  ==========================  ==================
   Rule                                            Expected                    Bound
   ==============================================  ==========================  ==================
   largest distance from a placed cell to the      27.0 um plus the            30 um
   nearest cluster                                 legalizer's moves
   clusters within 60 um of each unit's            6 (``u_fabric_reset``,      change of 1.1's
   registers, fewest                               ``hclk``) to 44 (strip)     size in each
   ``hclk`` flops within 60 um of the register     6                           4 or more
   file
   field against synthesized cells                 839 of 61,651 plus the      1.0 to 1.5%
                                                   revision cells: 1.36%
   ==============================================  ==========================  ==================

.. table:: Clusters within 60 um of each unit's registers, by clock domain (global placement)

   ==================  =====  ========  ===========  ===========  ==============  =================
   Unit                Clock  Clusters  Spare flops  NOR2 / need  AO22 / need     INV, NAND2 / need
   ==================  =====  ========  ===========  ===========  ==============  =================
   ``g_lane``          clk    30        30           120 / 20     120 / 22        60 / 9
   ``u_core_reset``    clk    9         6            36 / 20      36 / 22         18 / 9
   ``u_fabric_reset``  hclk   6         6            24 / 20      24 / 22         12 / 9
   ``u_link``          clk    13        10           52 / 20      52 / 22         26 / 9
   ``u_passthru``      clk    36        35           144 / 20     144 / 22        72 / 9
   ``u_regs``          hclk   11        6            44 / 20      44 / 22         22 / 9
   ``u_seq``           clk    17        14           68 / 20      68 / 22         34 / 9
   ``u_stream``        clk    33        30           132 / 20     132 / 22        66 / 9
   ``u_strip``         clk    44        41           176 / 20     176 / 22        88 / 9
   ``u_twiddle``       clk    22        19           88 / 20      88 / 22         44 / 9
   ==================  =====  ========  ===========  ===========  ==============  =================

The field is over the plan's 1% because the reach of 30 um over the standard-cell area between the
18 macros takes 44 clusters, and the 60 um rule at the fabric clock's reset synchronizer sets the
mix at 16 gates. The allowance is 1.5%.

Revision cells
--------------

The eight REVISION bits of the ID come from ``gpa_revision_cells`` (``runs/rtl-change-2.rst``): one
tie-high and one tie-low cell for each bit, kept through synthesis. The global placement stage puts
each pair side by side in one row, on the row's sites beside the gate that the bit drives in the
register file's read path, and fixes it, so that a change of the bit is a change of wiring inside
the pair. The layout's own check reads the value that the wiring gives from the routed DEF.

Goals of this job
-----------------

Every target of release 2.0 holds unchanged: setup at 833 ps at SS and hold at FF in both modes,
every path class met, SLVT at most 35% of cells, static drop within 3% per rail, signals on M1 to
M7, DRC, routing and LVS clean, clock-tree slew within the constraints' limit, six-cycle bank reads
with every station met, two pass-through stages on every bit, every chain shifting, no unknown
control output after reset, and the throughput goal. The outline, pins and pin order are release
2.0's (the frozen check against release 2.0's DEF).

The field's goals are the bounds of the table above. The spares add about 855 LVT cells to about
61,600, so the SLVT share is expected to fall by about 0.3 points, and the cell count to stay far
below the ceiling of 104,000. The grade's levers and constraints are not changed. A run is judged at
placement or global route, and detailed routing starts only with no overflow and setup within about
10 ps; the last violations are fixed by the scripted ECO stage.
