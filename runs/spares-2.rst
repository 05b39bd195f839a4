Spares 2: the first run of release 2.1
======================================

The first run of release 2.1 built the plan of ``runs/spares-1.rst`` (settings of commit
``d96ce59``, with the revision cells of ``spares/rtl.patch`` and the synthesis script that keeps
them) through every stage to the GDS: ``make BUILD=build/dev CPUS=8-14 THREADS=8 spares-gds``, in
4 minutes. It was judged at global route, where setup was within the goal, and then routed.

Timing
------

Every path class met at global route, with ``scan_en`` the tightest (+9.9 ps) and no gcell overflow,
so the run went on to detailed routing. After the ECO stage every class met with margins near release
2.0's; the AXI ready inputs lost 13 ps, since the new placement put their cones farther from the
pins.

.. table:: Worst slack of each class (ps): release 2.0 after its ECO stage, and this run at global route (GR), after detailed routing (DR) and after the ECO stage

   =====================  ===========  ======  ======  ======
   Class                  Release 2.0  GR      DR      ECO
   =====================  ===========  ======  ======  ======
   lane multiplier        +68.6        +63.0   +65.9   +65.9
   factor multiplier      +50.5        +63.4   +67.7   +67.7
   power multiplier       +52.4        +34.1   +44.2   +43.9
   ``scan_en`` in func    +34.1        +9.9    +37.3   +36.8
   AXI ready inputs       +35.0        +16.2   +22.3   +22.0
   pass-through output    +50.0        +14.0   +53.9   +53.8
   pass-through input     +70.1        +57.0   +75.5   +75.3
   other AXI inputs       +203.4       +204.0  +199.4  +199.4
   AXI outputs            +191.2       +167.5  +162.4  +162.6
   AHB-Lite and ``irq``   +230.9       +284.1  +280.6  +238.6
   strip stations         +97.8        +100.1  +88.6   +88.6
   strip stations (hold)  +16.2        +15.1   +14.4   +16.4
   outside the classes    +20.2        +14.2   +23.0   +23.0
   all paths              +20.2        +9.9    +22.3   +22.0
   all paths (hold)       +15.5        +15.0   +3.0    +15.4
   =====================  ===========  ======  ======  ======

The worst path outside the classes is ``u_link.cycle_count`` in release 2.0 (the figure of its class
table's all-paths row, where no class holds it) and ``u_stream.aw_len_q[0]`` to
``u_stream.aw_cursor_q[39]`` in this run. The own checks of the layout all passed (placed design,
floorplan and scan, scan shift on all eight chains, no unknown control output, two pass-through
stages, bank latency of six cycles with every station met, SLVT 19.9%).

The field
---------

The global placement stage made 44 clusters (32 grid points, 3 fixed, 9 added) with 704 gates, 47
flops and 88 tie cells, and placed the revision pairs at y 139.9 to 141.2 um beside the read path's
gates. The field's own check (``make spares-check-spares`` on this run's database) passed:

::

   spares: reach 88910 cells, farthest rebuffer10901 at 29.5 um from g30 (limit 30.0)
   spares: u_fabric_reset hclk: 6 clusters, nor2 24/20, ao22 24/22
   spares: fabric_flops: 6 hclk spare flops within 60 um of the register file (at least 4)
   spares: 839 cells, 1.36% of 61,546 synthesized standard cells

The reach held by 0.5 um only. The legalizer moved the fixed cluster h01 12.9 um from its point and
g10 12.6 um, against the 3 um that the plan left for its moves, because the clusters' cells were
placed in dense spots of the placement. Repair sized three spare flops up (two to SDFHx4, one to
SDFHx2), which their own check accepts as the same scan flop and lists.

Sign-off
--------

The sign-off command (``make BUILD=build/dev spares-signoff-command``) could not read the final
netlist. Each tie cell of a cluster and the net that it drives were both named
``spare_gNN_tieK``, which is legal in the database but not in Verilog, where a cell and a net of
one module must have different names:

::

   ERROR rtl          0 of 1 items passed, 28 s
           error run: yosys exited with 1: .../layout/final.v:358482: ERROR: Cannot add cell
           `\spare_g00_tie0' because a signal with the same name was already created at
           .../layout/final.v:93969.7-93969.21!

so rtl, structure, crossings, equiv, power, ir and frozen stopped as errors; lock, size, design,
bench, coverage, placement and lvs passed.

Changes for the next run
------------------------

- Tie nets are named ``spare_gNN_low_K``, apart from their cells; every spare's name now separates
  the kind from its index (``spare_g00_nand2_1``).
- The grid's row pitch is 36.6 um in place of 40.6 um (rows at y 21.7 to 168.1 um, the middle one
  still along the bank gap) and clusters are added where a spot is more than 26 um from every
  cluster, which leaves the legalizer 4 um. On release 2.0's placement this gives 32 grid points,
  3 fixed and 10 added: 45 clusters and 858 cells, 1.39% of the synthesized cells, within the
  plan's allowance of 1.5%. The fewest clusters within 60 um of a unit's registers stays 6, at the
  fabric clock's reset synchronizer.
- The simulator's file list of release 2.1 gains the revision cells' RTL after the package.
