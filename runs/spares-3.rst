Spares 3: the second run, and a slew miss after the ECO stage
==============================================================

The second run built the settings of commit ``936cc9e`` (tie nets named apart from their cells, the
grid's rows 36.6 um apart, clusters added beyond 26 um): ``make BUILD=build/dev2 CPUS=0-6 THREADS=8
spares-gds``, 4 minutes, then ``make BUILD=build/dev2 CPUS=8-14 THREADS=8 spares-signoff-layout``.

Timing in the flow
------------------

At global route, after repair, the worst path was ``scan_en`` at -4.0 ps with no overflow, within
the 10 ps that the plan allows before detailed routing. After detailed routing and the ECO stage
every class met.

.. table:: Worst slack of each class (ps): release 2.0 after its ECO stage, this run at global route after repair (GR), after detailed routing (DR) and after the ECO stage

   =====================  ===========  ======  ======  ======
   Class                  Release 2.0  GR      DR      ECO
   =====================  ===========  ======  ======  ======
   lane multiplier        +68.6        +60.8   +65.4   +65.3
   factor multiplier      +50.5        +70.7   +70.8   +70.7
   power multiplier       +52.4        +29.2   +40.4   +40.4
   ``scan_en`` in func    +34.1        -4.0    +34.9   +34.8
   AXI ready inputs       +35.0        +2.9    +9.2    +9.2
   pass-through output    +50.0        +42.2   +50.0   +50.4
   pass-through input     +70.1        +47.4   +58.9   +58.9
   other AXI inputs       +203.4       +197.2  +194.4  +177.4
   AXI outputs            +191.2       +168.3  +163.5  +163.3
   AHB-Lite and ``irq``   +230.9       +282.4  +278.4  +236.4
   strip stations         +97.8        +70.9   +91.9   +92.0
   strip stations (hold)  +16.2        +15.1   +11.2   +16.3
   outside the classes    +20.2        +25.9   +31.8   +32.4
   all paths              +20.2        -4.0    +9.2    +9.2
   all paths (hold)       +15.5        +15.0   +2.1    +15.3
   =====================  ===========  ======  ======  ======

The worst path outside the classes runs from a row buffer's read data
(``u_stream.u_cornerturn.g_buffer[0].u_rowbuf.u_ram/rdata_out[3]``) to
``u_stream.u_axi_write.wbeat_q[43]`` at global route, and from ``u_stream.ws_vector_q[1]`` to
``u_stream.u_ws_offset.outer_q[22]`` after the ECO stage.

The field and the revision cells
--------------------------------

The field has 45 clusters (32 grid points, 3 fixed, 10 added): 720 gates, 48 flops (42 ``clk``, 6
``hclk``) and 90 tie cells, 858 cells or 1.39% of the 61,546 synthesized standard cells.
``make spares-check-spares`` passed on the routed database:

::

   spares: pass reach (88113 cells, farthest hold20120 at 28.9 um from h00, 0 beyond 30 um)
   spares: u_fabric_reset hclk     2 registers,  6 clusters within 60 um: inv 12/9, nand2 12/9, nor2 24/20, aoi22 6/2, xor2 6/1, ao22 24/22, flop 6/2
   spares: u_regs         hclk   334 registers, 10 clusters within 60 um: ... flop 6/2
   spares: pass fabric_flops (6 hclk spare flops within 60.0 um of the register file's hclk registers, at least 4)
   spares: pass

The check was then run on two copies of this database made to fail, as its own test. Without the
fixed clusters (the ``spare_h*`` cells taken out and chain 7 closed over their flops) it failed four
items: ``fixed_clusters`` (0 hclk clusters in the region), ``reach`` (1,021 cells beyond 30 um,
farthest 54.0 um), ``change_in_reach`` (``u_fabric_reset`` short of NOR2, AO22 and both flops,
``u_regs`` of both flops) and ``fabric_flops`` (0 against 4). With one input of
``spare_g00_nand2_0`` taken off its tie net it failed ``inputs_tied``: ``spare_g00_nand2_0/A is
open``.

``make spares-check-revision`` read REVISION 0x02 from the routed DEF, each pair fixed side by side
in one row at y 139.9 to 141.2 um beside the read path. A copy of the DEF with bit 0 joined to its
tie-high cell failed with ``the wiring gives REVISION 0x03, the ID fields table 0x02``, and a copy
with one cell of bit 3 moved 2 um along its row failed with ``the pair is not side by side and
fixed``. Every other own check of the layout passed.

Sign-off
--------

::

   FAIL  electrical   11 of 13 items passed, 860 s
           fail slew/func/SS: 1 pins over; worst rebuffer7280/Y 0.3248 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 878 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gdynia_pa_spares: run once with --record, and commit it
   SIGNOFF FAIL gdynia_pa_spares (not signed off): 28 passed; failed: electrical, record

Every other check passed, frozen (outline, pins and pin order equal to release 2.0's), equiv,
rtl, gatesim, crossings, structure, drc, lvs, routing, ir and mutants among them. The record check
fails until the first run with ``--record``, which the full run gives.

Setup at SS was +4.7 ps, on ``axi_wready`` to ``u_stream.u_axi_write.wbeat_q[177]``: the AXI ready
class, which the flow had at +9.2 ps. The path carries two hold buffers (``hold30389``, 32.7 ps, and
``hold31351``, 22.4 ps) that hold repair put on the ready net, whose hold at FF counts from an input
delay of 0 against the mean clock insertion. Hold at FF was +14.9 ps.

Cause of the slew miss
----------------------

``rebuffer7280`` drives one input of strip bank 0 from the middle of the die, 190 um away. Hold repair
in the ECO stage put a hold buffer in front of it and sized it from BUFx3 down to BUFx2, which the
repair judged on the detailed route's parasitics (34.4 fF). The stage then routed the net again,
since its driver had changed, and the new route carried 44.0 fF: the stage's own report after
extraction read 324.6 ps against the pin's limit of 320 ps, the same miss that sign-off found. A
second net, driven by ``rebuffer7293``, ended at 320.2 ps.

Two settings were tried on this run's database and left no trace: a slew margin of 10% on the ECO
stage's design repair, before and after hold repair, and hold repair with ``-skip_size_down``. The
first judges the old parasitics, under which the net is within the margin; the second does not stop
hold repair from choosing a smaller buffer. Neither was kept.

Fix for the next run
--------------------

The ECO stage runs twice for release 2.1 (``ECO_ROUNDS=2`` in ``flow/spares.mk``): the second round
reads the first round's extracted wires, so its design repair sees the slew of the rerouted nets.
The stage script is the same; releases 1.0 to 2.0 run one round.
