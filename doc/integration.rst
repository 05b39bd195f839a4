===========================
Gdynia-PA integration notes
===========================

Gdynia-PA is one flat block (``gdynia_pa``) placed between the reconciliation engine on its west and
the key store on its east, with the NoC router beside its south edge. It is built with two butterfly
lanes (LANES = 2), and its outline is 380.16 x 190.08 um (72,261 um2), frozen with the RTL. These
notes are for release 1.1, a change of the register file made on the finished layout of release 1.0.
Both releases have the same outline, pins, clocks and budgets, and where a figure of release 1.0
differs it is given beside the 1.1 figure. These notes give what you need to connect it. The ports and registers are specified in the interface
document and the function, clocks and floorplan in the specification.

Throughput
==========

The chip carries two of these engines. One block of n bits takes the cycles below on ``clk``.

.. table:: Cycles per block at LANES = 2, memory latency 40 cycles

   ==========  ========================  ===========  ========================================
   n           Cycles                    At 943 ps    Source
   ==========  ========================  ===========  ========================================
   4,096       48,062 to 48,111 (49,078  45 us        ``make lanes4-cycle-figures``
               for the first after                    (first after reset: test=workload)
               reset)
   16,384      207,862 to 207,911        196 us       ``make lanes4-cycle-figures``
   65,536      922,194 (first after      870 us       testbench run test=k256
               reset)
   1,048,576   about 17.84 million       16.8 ms      estimate from the cycle formula in the
                                                      specification
   ==========  ========================  ===========  ========================================

A block started at once after a core reset waits about 930 cycles for the twiddle tables. The
specification's goal for a 4,096-bit block is the two-lane bound, 128,000 / LANES = 64,000 cycles,
which the block meets. Release 2.0 runs the same schedule on its 833 ps clock: the workload's block
read 49,023 cycles in the grade's bench run against 49,065 at 943 ps (the bench counts across the
crossings with the 2.0 ns fabric clock, whose length in core cycles follows the clocks' ratio; the
42 cycles were not traced further), so a 4,096-bit block takes about 41 us.

Clocks and resets
=================

Connect ``clk`` to the core clock (943 ps; 833 ps for release 2.0) and ``hclk`` to the fabric clock
(2.0 ns). The two are
asynchronous, and every crossing between them is inside the block. Both clocks must run while either
reset is asserted.

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously. Each is released inside
the block through its own two-flop synchronizer. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
8 ``hclk`` cycles, and ``hresetn`` for at least 8 ``hclk`` cycles and 16 ``clk`` cycles. Either may be
asserted alone later on. The block then behaves as the interface document states and never reports a
false done or repeats a start.

At power-up you must not release ``rst_n`` before ``hresetn`` has been low for 8 ``hclk`` cycles,
because the core must see the fabric side in reset before it leaves its own. Releasing both together
after that time is allowed, and so is releasing ``hresetn`` first.

AXI link
========

``rst_n`` is the reset of the AXI link. You must reset the NoC's port on this link with the same
``rst_n``, as AXI requires of both ends of a link, so that a burst cut by a core reset is dropped at
both ends. Check that the NoC port's own reset needs no more than the 16 ``clk`` cycles above.

The NoC port must accept the following traffic from the block.

.. table::

   ===========================  ====================================================================
   Traffic                      What the NoC sees
   ===========================  ====================================================================
   reads                        single beats only (``axi_arlen`` = 0), 32-byte aligned, issued back
                                to back. At the testbench memory's latency of 40 cycles at most 42
                                were outstanding (testbench run test=workload). The block allows up
                                to 256, 384 in P4 and k in a P5 store, so the NoC limits them with
                                ``axi_arready``.
   writes                       INCR bursts of up to 8 beats of 32 bytes, shorter only where a 4 KB
                                boundary splits them, with all byte strobes set
   output writes in P5          single-beat writes of one byte each, one-hot ``axi_wstrb``, the byte
                                repeated in every byte lane, one for each of the r/8 output bytes
   responses                    taken at once: ``axi_rready`` and ``axi_bready`` stay 1 while the
                                core is out of reset
   ===========================  ====================================================================

The port omits the signals that are fixed. Tie them on the NoC side as follows.

.. table::

   ====================================  =========================================================
   Signal                                Value
   ====================================  =========================================================
   AWSIZE, ARSIZE                        5 (32-byte beats)
   AWBURST, ARBURST                      INCR
   AWID, ARID, and the NoC's BID, RID    none: one ID (0), so responses return in order
   AWLOCK, ARLOCK                        normal access
   AWCACHE, ARCACHE                      the NoC's default
   AWPROT, ARPROT                        the NoC's default
   AWQOS, ARQOS                          the NoC's default
   AWREGION, ARREGION, user signals      not used
   ====================================  =========================================================

The read and write channels are independent, and a burst's write data may come before its address.
The block answers any error response by finishing its block and reporting AXI_ERROR. The AXI pins are
on the south edge, with a budget of 380 ps in and out, which assumes the router is adjacent.

Port budgets
============

Each interface is constrained with an external delay on its own clock, measured from the mean arrival
of that clock at the block's registers, so the budgets below hold for a clock tree of the top that
is balanced to the block's clock pins. The block meets the rest of the period inside, at SS with 5%
on-chip variation and 30 ps of setup uncertainty.

.. table:: Port budgets

   ========================  ======  ==============  =================================================
   Interface                 Clock   External delay  Inside the block
   ========================  ======  ==============  =================================================
   ``axi_*`` in and out      clk     380 ps          563 ps from the pin to the first register, and
                                                     from the last register to the pin
   ``pt_in_*``               clk     425 ps          518 ps from the west pin to the first stage
   ``pt_out_*``              clk     425 ps          518 ps from the second stage to the east pin
   ``ahb_*``, ``irq``        hclk    1.0 ns          1.0 ns
   ``scan_*``, functional    clk     190 ps          the rest of the period (``scan_in[7]``,
                                                     ``scan_out[7]``: hclk, 400 ps)
   ``scan_*``, shift         both    1.5 ns          the rest of the 5 ns shift period
   ========================  ======  ==============  =================================================

The budgets are the same in release 2.0 at 833 ps; inside the block that leaves 453 ps on the AXI
port, 408 ps on each pass-through hop, and 166.6 ps for the functional ``scan_*`` budget on ``clk`` (a
fifth of the period; 400 ps on ``hclk``).

Every AXI output and the data and response inputs sit on a register at the port. The three ready
inputs also steer issue logic in the cycle in which they arrive, so their external delay must stay
within the budget. The same budgets hold in shift mode, because the outputs keep toggling while the
chains shift.

Pass-through
============

The neighbor's bus (``pt_in_data``, ``pt_in_valid``, ``pt_in_side``, 265 bits) enters on the west edge
and leaves as ``pt_out_*`` on the east edge exactly two ``clk`` edges later. The stages have no reset,
so the stream is carried through every reset of the block, and its first two beats after power-up are
unknown. Each side has a budget of 425 ps.

Pins
====

.. table::

   =====  ====================================================================  =============
   Edge   Pins                                                                  Layers
   =====  ====================================================================  =============
   north  ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``ahb_*``, ``irq``,        M5, M7
          ``scan_*`` (109)
   south  ``axi_*`` (656)                                                       M5, M7
   west   ``pt_in_*`` (265)                                                     M6
   east   ``pt_out_*`` (265)                                                    M6
   =====  ====================================================================  =============

The pin order of each edge is in ``doc/pins``, one table for each neighbor, generated from the final
DEF by ``scripts/pin_tables.py`` (``make pin-tables``):

- ``pins_west.rst``, the reconciliation engine: every ``pt_in_*`` pin with its layer and y, from south
  to north.
- ``pins_east.rst``, the key store: every ``pt_out_*`` pin the same way. Bit i of ``pt_out_*`` stands on
  the same M6 track as bit i of ``pt_in_*``, and the script stops if one does not.
- ``pins_south.rst``, the NoC router: every ``axi_*`` pin with its layer and x, from west to east.
- ``pins_north.rst``: the register port, the interrupt, scan, the clocks and the resets.

The pass-through pins stand on the M6 track grid of the kit (0.064 um pitch) every 0.640 um, from
y = 4.176 um upwards, so a neighbor whose M6 tracks use the same origin lines up without a jog. The
AXI pins stand on the M5 (0.048 um) and M7 (0.064 um) track grids, at least 0.56 um apart, and their
order follows the block's registers, not the bit order. Some AXI and north pins stand on a track that a
supply strap takes about 2 to 3 um inside the die, so their wires change layer in the core margin.
That is inside the block and needs nothing from you.

Signals use M1 to M7 and the supply mesh M8 and M9, so the top routes nothing over the block. No
halo is needed inside the outline. Keep the top's cells and wires off the pin tracks in front of each
edge for the wires to the neighbors.

Supply and static drop
======================

The supply pins are the VDD and VSS straps on M9, 1.6 um wide, each net every 10.8 um (35 straps
each), running the full height of the block. Connect each strap to the top's bumps or mesh over its
whole length. If the top's mesh continues over the block, align it with the block's M8 and M9 straps
(offset 2.0 um, pitch 10.8 um, VSS half a pitch from VDD).

The block is flat, so its own static drop takes the whole 3% of the supply. The sign-off drop
analysis feeds each rail over all its M9 straps at the workload's power, with each macro's Liberty
power plus the specification's stated figures (5 mW a strip bank, 2 mW every other macro). The worst
drop was 1.17% on VDD (8.2 mV) and 0.98% on VSS (6.8 mV) in the full runs of both releases
(``runs/signoff-3.rst``, ``runs/eco-1.rst``). The drop at the macros'
Liberty power alone was not run, and is lower. The drop from your bumps to the M9 straps comes on top.

The power in the workload (four 4,096-bit blocks back to back, test=workload) was 180.6 mW at TT,
of which 137.1 mW in the macros, 9.5 mW in the clock network and 2.5 mW leakage, in both releases.

Clock insertion and port timing
===============================

Each clock pin drives a tree of its own inside the block. ``clk`` reaches 16,654 registers and the
clock pins of the 18 SRAM macros (26 pins, since each row buffer has ``rclk`` and ``wclk``).
``hclk`` reaches the 336 registers of the register file and the fabric side (334 in release 1.0),
and no macro. Both pins are on the north edge.

The figures below were measured by ``make insertion-report`` on the finished layout of release 1.1
(``build/eco1/finish/14_eco_finish.odb`` with ``build/eco1/views/gdynia_pa_<corner>.spef``, see
runs/eco-1.rst). Each corner is timed in a session of its own with that corner's libraries, the
functional constraints and propagated clocks. All times are in ps.

Insertion delay
---------------

The insertion delay of a sink is the rising arrival of the clock at its clock pin less the arrival at
the block's clock pin, midway between the early and the late arrival of the 5% on-chip variation.
The edge at the clock pin is the one that the constraints' driving cell (BUFx4) gives. An ideal edge
makes the root buffer faster, and the ``clk`` insertion then reads up to 11 ps smaller. The timing
models carry the tree as clock tree path arcs indexed by the pin's slew, so a top timed with them sees
this change with its own driver.

.. table:: Insertion delay to the registers

   ========  ======  =========  =====  =====  =======
   Clock     Corner  Registers  Least  Mean   Largest
   ========  ======  =========  =====  =====  =======
   ``clk``   SS      16,654     202.7  217.6  235.1
   ``clk``   TT      16,654     154.5  165.3  179.3
   ``clk``   FF      16,654     127.0  135.6  147.4
   ``hclk``  SS      336        108.7  113.6  115.7
   ``hclk``  TT      336        83.8   86.5   88.8
   ``hclk``  FF      336        68.3   71.2   74.2
   ========  ======  =========  =====  =====  =======

.. table:: Insertion delay to the macro clock pins (``clk``)

   ==============================  ====  ======  =====  =====  =======
   Macros                          Pins  Corner  Least  Mean   Largest
   ==============================  ====  ======  =====  =====  =======
   strip banks (256x256)           8     SS      229.8  246.7  279.3
   strip banks (256x256)           8     TT      175.0  188.1  212.6
   strip banks (256x256)           8     FF      143.5  154.9  174.8
   twiddle tables (64x256)         2     SS      234.9  235.4  235.9
   twiddle tables (64x256)         2     TT      179.9  180.3  180.7
   twiddle tables (64x256)         2     FF      148.9  149.3  149.8
   row buffers (128x64)            16    SS      227.2  230.0  231.5
   row buffers (128x64)            16    TT      172.4  173.8  175.3
   row buffers (128x64)            16    FF      140.2  142.0  144.2
   ==============================  ====  ======  =====  =====  =======

Balance your tree to the mean register insertion, not to the clock pins: treat each clock pin as a
sink whose own insertion is the mean above (``clk`` 217.6 ps at SS, 165.3 ps at TT and 135.6 ps at
FF). The block's constraints measure every port budget from the mean arrival of its clock at the
block's registers, so the budgets in the port budget table hold for a tree balanced in this way. The
macros are clocked 10 to 62 ps after the register mean at SS, which the block's own timing covers, so
your tree balances to the registers alone.

Port timing
-----------

For an input, the table gives the latest arrival at the port (setup) and the earliest arrival (hold)
after the edge at the block's clock pin with which the capturing register still meets its check.
For an output, it gives the least and the largest time after that edge at which the data reaches the
port, with the 4 fF load of the constraints. Each figure is the worst over the interface's bits and
includes the block's 5% on-chip variation and its clock uncertainty (30 ps setup, 8 ps hold).
``axi_rlast`` and ``ahb_htrans[0]`` drive nothing and ``axi_arlen[7:0]`` are tied to 0, so these
ports have no timed path and are not counted.

.. table:: Inputs, arrival at the port after the clock pin's edge

   ===========  ========  ====  ======  ==============  ===============
   Inputs       Clock     Bits  Corner  Latest (setup)  Earliest (hold)
   ===========  ========  ====  ======  ==============  ===============
   ``pt_in_*``  ``clk``   265   SS      797.2           178.9
   ``pt_in_*``  ``clk``   265   TT      815.5           133.8
   ``pt_in_*``  ``clk``   265   FF      822.4           110.7
   ``axi_*``    ``clk``   265   SS      699.5           152.9
   ``axi_*``    ``clk``   265   TT      770.6           127.1
   ``axi_*``    ``clk``   265   FF      799.0           111.1
   ``ahb_*``    ``hclk``  51    SS      1389.7          71.5
   ``ahb_*``    ``hclk``  51    TT      1557.5          59.8
   ``ahb_*``    ``hclk``  51    FF      1651.5          52.4
   ===========  ========  ====  ======  ==============  ===============

.. table:: Outputs, clock-to-output after the clock pin's edge

   ============  ========  ====  ======  =====  =======
   Outputs       Clock     Bits  Corner  Least  Largest
   ============  ========  ====  ======  =====  =======
   ``pt_out_*``  ``clk``   265   SS      284.4  623.9
   ``pt_out_*``  ``clk``   265   TT      215.4  467.9
   ``pt_out_*``  ``clk``   265   FF      175.5  377.8
   ``axi_*``     ``clk``   382   SS      291.5  459.9
   ``axi_*``     ``clk``   382   TT      218.3  332.7
   ``axi_*``     ``clk``   382   FF      175.9  259.5
   ``ahb_*``     ``hclk``  34    SS      211.0  316.0
   ``ahb_*``     ``hclk``  34    TT      156.8  228.6
   ``ahb_*``     ``hclk``  34    FF      125.6  178.7
   ``irq``       ``hclk``  1     SS      248.5  289.9
   ``irq``       ``hclk``  1     TT      178.0  207.0
   ``irq``       ``hclk``  1     FF      137.8  159.5
   ============  ========  ====  ======  =====  =======

Hold at the pass-through and AXI inputs
---------------------------------------

The paths from the west and south pins to their first registers are short, while at SS the clock
reaches those registers about 200 ps after the edge at the clock pin. Data that changes at the clock
pin's edge therefore reaches its register too early. The read-back of the views (``make check-views``),
which times from the clock port's edge, shows this as a hold slack of -108.9 ps at SS and -68.0 ps at
FF for ``pt_in_data[0]``. In the terms above, that bit must arrive no earlier than 108.9 ps (SS) and
68.0 ps (FF) after the clock pin's edge. It is not the worst bit. Over all 265 pass-through inputs the
earliest arrival is 178.9 ps at SS and 110.7 ps at FF (``pt_in_data[151]`` and ``pt_in_data[150]``),
and over the AXI inputs 152.9 ps and 111.1 ps (``axi_rdata[207]``). These are the figures that your
top must cover.

You can cover them in either of two ways:

- Balance the neighbor's launching clock to the block's mean register insertion. Its edge then comes
  later than the block's clock pin edge by the mean insertion, which exceeds the earliest arrival by
  the margins in the table below even with no clock-to-output or wire delay on the neighbor's side.
  This is the case that the block's constraints and its sign-off assume. The skew of your tree
  between the neighbor's launching registers and the block's clock pin must stay within these
  margins.
- Balance the neighbor's launching clock to the block's clock pin. The neighbor's clock-to-output
  and the wire must then reach the earliest arrival at every corner, and you add hold buffers at the
  top where they don't.

.. table:: Hold margin with the neighbor's launch balanced to the mean insertion

   ===========  ======  ==============  ================  ======
   Inputs       Corner  Mean insertion  Earliest arrival  Margin
   ===========  ======  ==============  ================  ======
   ``pt_in_*``  SS      217.6           178.9             38.7
   ``pt_in_*``  TT      165.3           133.8             31.5
   ``pt_in_*``  FF      135.6           110.7             24.9
   ``axi_*``    SS      217.6           152.9             64.7
   ``axi_*``    TT      165.3           127.1             38.2
   ``axi_*``    FF      135.6           111.1             24.5
   ===========  ======  ==============  ================  ======

For setup, with the launch balanced to the mean insertion, the neighbor's clock-to-output and wire may
take up to 579.6 ps at SS on the pass-through (797.2 less 217.6) and 481.9 ps on the AXI inputs,
which covers the budgets of 425 ps and 380 ps. At the outputs the data changes at least 66.8 ps
(``pt_out_*``) and 73.9 ps (``axi_*``) after the mean insertion at SS, and 39.9 ps and 40.3 ps at FF.
A receiving register clocked at the mean insertion gets that much hold time before your wire's delay
is added.

Release 1.0
-----------

The change of release 1.1 adds two ``hclk`` flops and 39 gates to the register file and leaves the
``clk`` tree, its registers and the pass-through and AXI paths in place. The ``clk``, pass-through
and AXI figures of release 1.0 (``make insertion-report`` on the build of commit ``1f161d9``) equal
the ones above, except the mean ``clk`` insertion at FF, which read 135.7 ps. The ``hclk`` side
differs as follows.

.. table:: Release 1.0 where it differs (ps)

   ======================================  ======  ============  ============
   Figure                                  Corner  Release 1.0   Release 1.1
   ======================================  ======  ============  ============
   ``hclk`` registers                              334           336
   ``hclk`` mean insertion                 SS      113.5         113.6
   ``hclk`` mean insertion                 TT      86.4          86.5
   ``ahb_*`` inputs, latest arrival        SS      1393.1        1389.7
   ``ahb_*`` inputs, earliest arrival      SS      71.4          71.5
   ``ahb_*`` inputs, earliest arrival      FF      52.0          52.4
   ``ahb_*`` outputs, least                SS      210.9         211.0
   ``irq``, least and largest              SS      247.9, 289.2  248.5, 289.9
   ``irq``, least and largest              FF      137.5, 159.1  137.8, 159.5
   ======================================  ======  ============  ============

``make compare-views`` compares the views of the two releases arc by arc. The abstract and the pin
tables of 1.1 equal those of 1.0. The largest change of an ``ahb_*`` or ``irq`` arc is 14.5 ps, on the
clock-to-output of ``ahb_hreadyout`` at SS (its register drives one more gate), and the setup arcs of
``ahb_haddr[4]``, ``ahb_haddr[6]`` and ``ahb_hwdata[2]`` grew by 11 to 14 ps at SS. Every such arc
stays inside the 1.0 ns budget, with the margins of the tables above.

Release 2.0, the 1.2 GHz grade
------------------------------

The grade has its own placement and clock trees, so every figure above changes; its outline, pins and
pin order are release 1.1's. Its clock trees are built of SLVT buffers, and its ``hclk`` registers
stand in a region under the ``hclk`` and AHB-Lite pins, so both trees are shorter than release 1.1's.
The figures were measured by ``make insertion-report`` in the grade's make (``make
grade-insertion-report``) on ``build/g1200/finish/11_finish.odb`` with the grade's SPEF, in the full
run of ``runs/grade-5.rst``, one corner a session, with propagated clocks. All times are in ps.

.. table:: Release 2.0: insertion delay to the registers

   ========  ======  =========  =====  =====  =======  ===================
   Clock     Corner  Registers  Least  Mean   Largest  Mean, release 1.1
   ========  ======  =========  =====  =====  =======  ===================
   ``clk``   SS      16,654     172.7  179.5  186.7    217.6
   ``clk``   TT      16,654     134.9  141.4  149.3    165.3
   ``clk``   FF      16,654     112.0  121.2  130.2    135.6
   ``hclk``  SS      336        84.1   86.2   87.5     113.6
   ``hclk``  TT      336        65.2   67.7   69.3     86.5
   ``hclk``  FF      336        55.1   58.0   59.9     71.2
   ========  ======  =========  =====  =====  =======  ===================

.. table:: Release 2.0: insertion delay to the macro clock pins (``clk``)

   ==============================  ====  ======  =====  =====  =======
   Macros                          Pins  Corner  Least  Mean   Largest
   ==============================  ====  ======  =====  =====  =======
   strip banks (256x256)           8     SS      185.4  197.6  222.0
   strip banks (256x256)           8     TT      145.6  155.9  174.7
   strip banks (256x256)           8     FF      124.6  133.9  149.6
   twiddle tables (64x256)         2     SS      196.6  197.4  198.2
   twiddle tables (64x256)         2     TT      157.5  158.2  158.8
   twiddle tables (64x256)         2     FF      136.8  137.4  138.0
   row buffers (128x64)            16    SS      189.2  191.8  194.7
   row buffers (128x64)            16    TT      149.2  151.1  153.8
   row buffers (128x64)            16    FF      128.2  129.6  132.8
   ==============================  ====  ======  =====  =====  =======

.. table:: Release 2.0: inputs, arrival at the port after the clock pin's edge

   ===========  ========  ====  ======  ==============  ===============  ===================
   Inputs       Clock     Bits  Corner  Latest (setup)  Earliest (hold)  Release 1.1
   ===========  ========  ====  ======  ==============  ===============  ===================
   ``pt_in_*``  ``clk``   265   SS      709.4           140.6            797.2, 178.9
   ``pt_in_*``  ``clk``   265   TT      723.8           111.2            815.5, 133.8
   ``pt_in_*``  ``clk``   265   FF      734.0           100.4            822.4, 110.7
   ``axi_*``    ``clk``   265   SS      614.6           124.9            699.5, 152.9
   ``axi_*``    ``clk``   265   TT      676.9           110.5            770.6, 127.1
   ``axi_*``    ``clk``   265   FF      704.2           101.7            799.0, 111.1
   ``ahb_*``    ``hclk``  51    SS      1331.0          34.3             1389.7, 71.5
   ``ahb_*``    ``hclk``  51    TT      1531.0          36.3             1557.5, 59.8
   ``ahb_*``    ``hclk``  51    FF      1637.3          37.3             1651.5, 52.4
   ===========  ========  ====  ======  ==============  ===============  ===================

.. table:: Release 2.0: outputs, clock-to-output after the clock pin's edge

   ============  ========  ====  ======  =====  =======  ===========
   Outputs       Clock     Bits  Corner  Least  Largest  Release 1.1
   ============  ========  ====  ======  =====  =======  ===========
   ``pt_out_*``  ``clk``   265   SS      255.0  502.8    284.4, 623.9
   ``pt_out_*``  ``clk``   265   TT      197.2  376.6    215.4, 467.9
   ``pt_out_*``  ``clk``   265   FF      165.1  316.5    175.5, 377.8
   ``axi_*``     ``clk``   382   SS      239.8  406.6    291.5, 459.9
   ``axi_*``     ``clk``   382   TT      185.4  300.9    218.3, 332.7
   ``axi_*``     ``clk``   382   FF      155.4  241.6    175.9, 259.5
   ``ahb_*``     ``hclk``  34    SS      184.2  284.3    211.0, 316.0
   ``ahb_*``     ``hclk``  34    TT      136.5  204.2    156.8, 228.6
   ``ahb_*``     ``hclk``  34    FF      109.6  158.5    125.6, 178.7
   ``irq``       ``hclk``  1     SS      228.9  267.2    248.5, 289.9
   ``irq``       ``hclk``  1     TT      165.8  192.6    178.0, 207.0
   ``irq``       ``hclk``  1     FF      130.3  150.4    137.8, 159.5
   ============  ========  ====  ======  =====  =======  ===========

.. table:: Release 2.0: hold margin with the neighbor's launch balanced to the mean insertion

   ===========  ======  ==============  ================  ======  ===================
   Inputs       Corner  Mean insertion  Earliest arrival  Margin  Margin, release 1.1
   ===========  ======  ==============  ================  ======  ===================
   ``pt_in_*``  SS      179.5           140.6             38.9    38.7
   ``pt_in_*``  TT      141.4           111.2             30.2    31.5
   ``pt_in_*``  FF      121.2           100.4             20.8    24.9
   ``axi_*``    SS      179.5           124.9             54.6    64.7
   ``axi_*``    TT      141.4           110.5             30.9    38.2
   ``axi_*``    FF      121.2           101.7             19.5    24.5
   ===========  ======  ==============  ================  ======  ===================

What differs for a top that takes the grade in place of release 1.1:

- Balance your trees to the grade's mean register insertion (``clk`` 179.5 ps at SS, 141.4 ps at TT,
  121.2 ps at FF; ``hclk`` 86.2, 67.7 and 58.0 ps), 38 ps less than release 1.1's at SS for ``clk``.
  The macros are clocked 6 to 43 ps after the register mean at SS, which the block's own timing
  covers.
- The hold margins at the inputs are smaller at FF: 20.8 ps on the pass-through and 19.5 ps on the
  AXI inputs (24.9 and 24.5 ps in release 1.1). The skew of your tree between the neighbor's
  launching registers and the block's clock pin must stay within them; otherwise the neighbor's
  clock-to-output and wire must reach the earliest arrivals above.
- Setup: with the launch balanced to the mean insertion, the neighbor's clock-to-output and wire may
  take up to 529.9 ps at SS on the pass-through (709.4 less 179.5) and 435.1 ps on the AXI inputs,
  which covers the budgets of 425 ps and 380 ps. The outputs change at least 75.5 ps (``pt_out_*``)
  and 60.3 ps (``axi_*``) after the mean insertion at SS, and 43.9 ps and 34.2 ps at FF.
- The AHB-Lite inputs' earliest arrival is 34.3 to 37.3 ps after the ``hclk`` pin's edge over the
  corners (release 1.1: 52.4 to 71.5 ps), and their latest 1331.0 ps at SS (1389.7 ps).

``make grade-compare-views`` compares the grade's views with release 1.1's (``runs/grade-5.rst``): the
abstract's outline and pins and the four pin tables are equal, and it lists the port arcs that
changed.

Release 2.1, the grade with the spare field
-------------------------------------------

Release 2.1 has its own placement, clock trees and wiring in release 2.0's outline, pins and pin
order. The figures were measured by ``make insertion-report`` in release 2.1's make (``make
spares-insertion-report``) on ``build/spares/finish/11_finish.odb`` with its SPEF, in the full run of
``runs/spares-5.rst``, one corner a session, with propagated clocks. The register counts include the
48 spare flops. All times are in ps.

.. table:: Release 2.1: insertion delay to the registers

   ========  ======  =========  =====  =====  =======  ===================
   Clock     Corner  Registers  Least  Mean   Largest  Mean, release 2.0
   ========  ======  =========  =====  =====  =======  ===================
   ``clk``   SS      16,696     177.0  186.9  198.4    179.5
   ``clk``   TT      16,696     140.1  146.9  157.6    141.4
   ``clk``   FF      16,696     118.9  126.2  137.1    121.2
   ``hclk``  SS      342        82.7   86.3   89.8     86.2
   ``hclk``  TT      342        64.7   67.6   71.7     67.7
   ``hclk``  FF      342        55.2   57.8   62.5     58.0
   ========  ======  =========  =====  =====  =======  ===================

.. table:: Release 2.1: insertion delay to the macro clock pins (``clk``)

   ==============================  ====  ======  =====  =====  =======
   Macros                          Pins  Corner  Least  Mean   Largest
   ==============================  ====  ======  =====  =====  =======
   strip banks (256x256)           8     SS      193.1  207.0  234.6
   strip banks (256x256)           8     TT      152.3  163.8  186.7
   strip banks (256x256)           8     FF      130.1  141.3  161.7
   twiddle tables (64x256)         2     SS      148.1  148.4  148.8
   twiddle tables (64x256)         2     TT      119.9  120.2  120.5
   twiddle tables (64x256)         2     FF      105.7  106.0  106.3
   row buffers (128x64)            16    SS      196.7  199.6  203.8
   row buffers (128x64)            16    TT      154.1  157.3  161.8
   row buffers (128x64)            16    FF      131.8  135.3  139.8
   ==============================  ====  ======  =====  =====  =======

.. table:: Release 2.1: inputs, arrival at the port after the clock pin's edge

   ===========  ========  ====  ======  ==============  ===============  ===================
   Inputs       Clock     Bits  Corner  Latest (setup)  Earliest (hold)  Release 2.0
   ===========  ========  ====  ======  ==============  ===============  ===================
   ``pt_in_*``  ``clk``   265   SS      705.1           133.3            709.4, 140.6
   ``pt_in_*``  ``clk``   265   TT      734.9           104.4            723.8, 111.2
   ``pt_in_*``  ``clk``   265   FF      740.9           93.8             734.0, 100.4
   ``axi_*``    ``clk``   265   SS      588.6           103.7            614.6, 124.9
   ``axi_*``    ``clk``   265   TT      660.2           96.3             676.9, 110.5
   ``axi_*``    ``clk``   265   FF      698.8           91.7             704.2, 101.7
   ``ahb_*``    ``hclk``  51    SS      1337.0          31.6             1331.0, 34.3
   ``ahb_*``    ``hclk``  51    TT      1528.7          35.1             1531.0, 36.3
   ``ahb_*``    ``hclk``  51    FF      1634.9          38.4             1637.3, 37.3
   ===========  ========  ====  ======  ==============  ===============  ===================

.. table:: Release 2.1: outputs, clock-to-output after the clock pin's edge

   ============  ========  ====  ======  =====  =======  ===========
   Outputs       Clock     Bits  Corner  Least  Largest  Release 2.0
   ============  ========  ====  ======  =====  =======  ===========
   ``pt_out_*``  ``clk``   265   SS      265.0  501.8    255.0, 502.8
   ``pt_out_*``  ``clk``   265   TT      202.8  374.2    197.2, 376.6
   ``pt_out_*``  ``clk``   265   FF      168.5  311.6    165.1, 316.5
   ``axi_*``     ``clk``   382   SS      252.9  433.7    239.8, 406.6
   ``axi_*``     ``clk``   382   TT      194.6  319.6    185.4, 300.9
   ``axi_*``     ``clk``   382   FF      161.6  255.4    155.4, 241.6
   ``ahb_*``     ``hclk``  34    SS      192.6  281.1    184.2, 284.3
   ``ahb_*``     ``hclk``  34    TT      141.9  202.6    136.5, 204.2
   ``ahb_*``     ``hclk``  34    FF      112.8  157.1    109.6, 158.5
   ``irq``       ``hclk``  1     SS      221.2  257.1    228.9, 267.2
   ``irq``       ``hclk``  1     TT      160.1  185.2    165.8, 192.6
   ``irq``       ``hclk``  1     FF      125.9  144.7    130.3, 150.4
   ============  ========  ====  ======  =====  =======  ===========

.. table:: Release 2.1: hold margin with the neighbor's launch balanced to the mean insertion

   ===========  ======  ==============  ================  ======  ===================
   Inputs       Corner  Mean insertion  Earliest arrival  Margin  Margin, release 2.0
   ===========  ======  ==============  ================  ======  ===================
   ``pt_in_*``  SS      186.9           133.3             53.6    38.9
   ``pt_in_*``  TT      146.9           104.4             42.5    30.2
   ``pt_in_*``  FF      126.2           93.8              32.4    20.8
   ``axi_*``    SS      186.9           103.7             83.2    54.6
   ``axi_*``    TT      146.9           96.3              50.6    30.9
   ``axi_*``    FF      126.2           91.7              34.5    19.5
   ===========  ======  ==============  ================  ======  ===================

What differs for a top that takes release 2.1 in place of release 2.0:

- Balance your trees to release 2.1's mean register insertion (``clk`` 186.9 ps at SS, 146.9 ps at
  TT, 126.2 ps at FF; ``hclk`` 86.3, 67.6 and 57.8 ps), 7.4 ps more than release 2.0's at SS for
  ``clk``.
- The hold margins at the inputs are larger: 32.4 ps on the pass-through and 34.5 ps on the AXI
  inputs at FF.
- Setup: with the launch balanced to the mean insertion, the neighbor's clock-to-output and wire may
  take up to 518.2 ps at SS on the pass-through (705.1 less 186.9) and 401.7 ps on the AXI inputs,
  which covers the budgets of 425 ps and 380 ps; the AXI inputs keep 21.7 ps over their budget. The
  outputs change at least 78.1 ps (``pt_out_*``) and 66.0 ps (``axi_*``) after the mean insertion
  at SS, and 42.3 ps and 35.4 ps at FF.

``make spares-compare-views`` compares release 2.1's views with release 2.0's (``runs/spares-5.rst``):
the abstract's outline and pins and the four pin tables are equal, and it lists the port arcs that
changed.

Metal-only changes (release 2.1)
================================

Release 2.1 carries a field of spare cells and revision cells so that a fix found after the base
layers are fixed can be made in metal alone. Every spare cell is placed, powered, filled around and
signed off with the block, so a change only rewires it.

The field
---------

The field has 45 clusters: 42 at the points of a grid over the standard-cell area and where the grid
left a spot farther than 26 um from every cluster, and 3 at fixed points in the fabric clock's
register region (x 98 to 142 um, y 146 to 188 um), 858 cells in all. Every placed standard cell lies within 30 um of a
cluster. ``make spares-spare-list`` writes the spare list (``gdynia_pa_spares.csv`` in release 2.1's
views) with each spare's name, kind, clock domain, cluster and place, and ``doc/spares_2.1.png``
shows the field over the layout.

.. table:: One cluster

   ==============  ===========  =====  =======================================================
   Kind            Cell         Count  State
   ==============  ===========  =====  =======================================================
   inverter        INVx2        2      inputs tied low, output open, dont_touch
   NAND2           NAND2x1      2      as above
   NOR2            NOR2x1       4      as above
   AOI22           AOI22x1      1      as above
   OAI22           OAI22x1      1      as above
   XOR2            XOR2x1       1      as above
   AO22            AO22x1       4      as above; with the cluster's inverter on the select it
                                       serves as a 2:1 mux, which the kit lacks
   buffer          BUFx4        1      as above
   scan flop       SDFHx1       1      ``clk`` (grid clusters), or 2 on ``hclk`` (fixed
                                       clusters); data input tied low, on its clock's tree and
                                       scan chain and on ``scan_en``; repair sized six of the
                                       48 up to SDFHx2 or SDFHx4
   tie-low         TIELOx1      2      each drives at most 24 of the cluster's inputs
   ==============  ===========  =====  =======================================================

Spare names begin with ``spare_g`` (grid clusters) or ``spare_h`` (fixed ``hclk`` clusters), then
the cluster's number and the kind (``spare_h01_nor2_3``, ``spare_g17_flop_0``). All spares are LVT,
because the Vt is a base layer.

Making a change
---------------

A metal-only change may touch the signal wiring on M1 to M7 and the vias between them. It must not
add, remove, move or resize a cell, fill included, and must leave the base layers, the M8 and M9
supply mesh and the pins as they are; the frozen check of the change's sign-off compares the base
layers with release 2.1's layout.

- To use a spare gate, take its inputs off the cluster's tie net and onto the new signals, and wire
  its output to its loads. An input that the new function does not need stays on the tie net, so an
  AO22 with its B inputs tied is an AND2, and an AO22 with both B inputs on one signal is an AO21.
- To use a spare flop, move its data input from the tie net to the new next state and wire its
  output (QN, the complement) to its loads. Its clock, scan enable and scan input stay as they are,
  so the trees and the chains do not change, and the flop stays scannable.
- Take the cells from clusters within 60 um of the logic that the change meets. The clusters within
  60 um of every unit's registers hold a change of release 1.1's size (39 gates, which map onto 63
  spare gates, and 2 flops) in that unit's clock domain, and at least four ``hclk`` flops lie within
  60 um of the register file.

REVISION bits
-------------

Each REVISION bit of the ID is driven by one cell of a pair, ``u_regs.u_revision.g_bit[i].u_high``
(TIEHIx1) and ``u_regs.u_revision.g_bit[i].u_low`` (TIELOx1), which stand side by side in one row
beside the register file's read path. Release 2.1 joins bit 1 to its tie-high cell and every other
bit to its tie-low cell (REVISION 0x02). To change a bit, move the bit's net from the output pin of
one cell of its pair to the other's, on M1 and M2 inside the pair. REVISION 0x03 moves bit 0 alone.
``make spares-check-revision`` reads the value that the wiring gives from the routed DEF.

The metal-only change (release 2.2)
===================================

Release 2.2 is release 2.1's finished layout with LOCK and REVISION 0x03, made in metal alone: every
cell keeps its master, place and Vt, fill included, and the clock trees, outline, pins and pin
order are release 2.1's. A top that holds release 2.1 takes release 2.2 by its new GDS, netlist,
parasitics and timing models; the abstract and the pin tables do not change.

What changed
------------

The change took 33 spare gates and one spare flop from the three fixed ``hclk`` clusters in the
register region and from g22 below it (``runs/eco2-1.rst`` has the mapping, gate by gate). LOCK is
``spare_h01_flop_0``, on chain 7 where it stood. REVISION bit 0 moved to
``u_regs.u_revision.g_bit[0].u_high``.

.. table:: Spares used by release 2.2

   =======  =====  =================================================================================
   Cluster  Cells  Spares (the change's gate)
   =======  =====  =================================================================================
   h00      8      inv_0 (legal_bus_high), inv_1 (legal_late), nand2_0 (out_locked_n), nand2_1
                   (legal), nor2_0 (hresp_next), nor2_1 (read_lock), nor2_2 (hresp_hold_n), nor2_3
                   (lock_access_low)
   h01      10     ao22_0 (lock_index_low), ao22_1 (lock_access_base), ao22_2 (out_write_decide),
                   ao22_3 (lock_access_index), flop_0 (lock), nand2_0 (legal_captured_n), nand2_1
                   (legal_bus_n), nor2_0 (lock_index_upper), nor2_1 (legal_captured), nor2_2
                   (legal_bus_low)
   h02      13     ao22_0 (lock_access), ao22_1 (hreadyout_next), ao22_2 (hrdata_0_next), ao22_3
                   (data_write_next), inv_0 (lock_write_n), inv_1 (out_refused_n), nand2_0
                   (out_write_n), nand2_1 (read_lock_n), nor2_0 (out_write_index), nor2_1
                   (out_refused), nor2_2 (out_write_low), nor2_3 (lock_write), oai22_0 (lock_next)
   g22      3      ao22_0 (lock_index_high), nand2_0 (lock_data_n), nand2_1 (lock_index_n)
   =======  =====  =================================================================================

Each spare is named ``spare_<cluster>_<kind>_<index>``. 69 nets were routed anew: the 33 that the
change makes, and 36 existing nets that gained or lost a pin (the register file's decode and
next-state nets, the used spares' tie nets, LOCK's chain net and the two nets of the revision pair).
Every other net kept its wiring.

.. table:: Masks of release 2.2 against release 2.1 (``gdynia_pa_masks.csv`` in release 2.2's views)

   ===============================  =========================================================
   Layers                           Release 2.2
   ===============================  =========================================================
   V1, M2, V2, M3, V3, M4           changed: the change's wiring and the touched nets
   V4, M5                           changed: three touched nets left their V4 and M5 shapes
   base layers, M1                  unchanged (the new V1 vias land on the cells' own pins)
   V5 to V8, M6 to M9               unchanged
   ===============================  =========================================================

Timing at the ports
-------------------

Release 2.2's insertion delays are release 2.1's within 0.1 ps (``clk`` 186.9 ps mean at SS,
``hclk`` 86.3 ps), so a top balanced to release 2.1 needs no change. The table gives the ports whose
figures moved; every other figure of release 2.1's tables stands. The figures were measured by
``make eco2-insertion-report`` in the full run (``runs/eco2-2.rst``). Times are in ps.

.. table:: Release 2.2 against release 2.1: port timing that moved

   ==================================  ======  =============  =============
   Figure                              Corner  Release 2.1    Release 2.2
   ==================================  ======  =============  =============
   ``ahb_*`` inputs, latest arrival    SS      1337.0         1222.5
   ``ahb_*`` inputs, latest arrival    TT      1528.7         1450.8
   ``ahb_*`` inputs, latest arrival    FF      1634.9         1580.4
   ``ahb_*`` outputs, least / largest  SS      192.6 / 281.1  192.7 / 280.7
   ``irq``, least / largest            SS      221.2 / 257.1  222.4 / 258.4
   ``irq``, least / largest            FF      125.9 / 144.7  126.5 / 145.3
   ``pt_in_*`` inputs, earliest        FF      93.8           93.4
   ==================================  ======  =============  =============

The AHB inputs' latest arrival (the budget that their paths leave inside the block) is 114.5 ps
shorter at SS, because the new address-phase paths through the spares reach the response
registers. The AHB input budget of 1.0 ns is still met: the worst ``hclk`` path keeps +121.9 ps at
SS. ``make eco2-compare-views`` compares the views with release 2.1's: the abstract and the pin
tables are equal; the AHB and ``irq`` arcs may move; the AXI, pass-through and scan arcs moved by at
most 1.6 ps, on two pass-through inputs whose first buffers stand beside cluster h00 and couple to
the new wires.

Hold repair in release 2.1 put two buffers (55 ps) on the shared AXI ready net, which leaves the AXI
ready class at +4.9 ps. A metal-only change cannot take them out, so release 2.2 keeps them; the next
re-layout should mend hold on the capturing branch alone.

The next change
---------------

A later metal-only change starts from release 2.2's spare list (``gdynia_pa_spares.csv`` in its
views). Its last column names the gate that took each used spare, and ``free`` for the rest; take
only free spares. Near the register file the change used most of the fixed clusters: within 60 um
of the fabric clock's reset synchronizer 8 inverters, 4 NAND2, 13 NOR2, 15 AO22 and 5 ``hclk``
flops are left, fewer than a change of release 1.1's size needs (9, 9, 20 and 22 gates), so such a
change there also takes clusters farther off. The field's own check on release 2.2 judges the used
spares as logic and reports what is left by unit and domain. The tie nets, chains and trees of the
free spares are as in release 2.1.

Release 3.0, the low-power respin
=================================

Release 3.0 is a new full-mask layout of the grade with release 2.2's function, ports, pins, pin
order, outline, register map and cycles, and REVISION 0x04. A top that holds release 2.2 takes
release 3.0 by all of its views: the abstract and the pin tables are release 2.2's, and the
placement, clock tree, wiring and timing models are new. The figures below come from the full run of
``runs/lp-2.rst``.

Power
-----

Release 3.0 draws 128.0 mW over the workload at TT (sign-off's ``power_mw``), against release
2.2's 207.2 mW, with a static drop of 1.02%. The chip's power budget should use 128.0 mW for this
block. That figure holds in silicon as well as in the analysis, since a gated memory sees only the
edges on which it reads or writes; what the memory models overstate is the saving against release
2.2, whose idle edges cost less in a real memory than its figure shows.

.. table:: Release 3.0's power by lever at TT (mW; sign-off figures and per-instance tables)

   =====================================  ===========  ===========
   Part                                   Release 2.2  Release 3.0
   =====================================  ===========  ===========
   strip banks (8), gated clocks          27.6         4.6
   row buffers (8), gated clocks          52.8         5.6
   twiddle tables (2), gated clocks       6.7          2.7
   bank output stations, gated            2.6          0.3
   stream write words, gated              0.5          0.04
   clock tree buffers and gates           12.0         11.2
   macros' full-load figures (locked)     68.6         68.6
   everything else                        36.4         35.0
   total                                  207.2        128.0
   =====================================  ===========  ===========

The clock gates
---------------

Release 3.0 has 45 clock gates: 26 memory gates (ICGx8DC, one beside each macro clock pin, named
``*.u_clock_gate.u_icg``, ``*.u_write_gate.u_icg`` and ``*.u_read_gate.u_icg``), eight on the bank
output stations (``u_strip.g_out[b].u_gate.u_icg``), one on the stream unit's write words and the
ten of the lanes, factor generators and power unit that earlier releases had. Every gate's test
input is ``scan_mode``, so in test every memory and register is clocked on every edge. No register
on a port path is behind a gate: the insertion report counts 0 at every port group. The memory gates
are hung on the register tree by their clock input, tapped two stages (one gate three) above their stations' leaf,
so that each gated pin lands near its stations. The layout picture marks them:

.. image:: layout_3.0.png
   :width: 600

The insertion report gives every gated branch against the ungated registers and every macro pin
against its stations; the table below sums it up at SS and FF (ps, pin less the mean of the registers
that launch into or capture from the macro). The row buffers' pins land early, which costs setup
at their inputs and none of their hold; the bank latency note gives the hold at each bank's SRAM
edge at FF, 22.0 to 37.5 ps (release 2.2: 24.3 to 29.5 ps). Hold cells on the nets into the macros'
data inputs fell from 1,128 in release 2.2 to 657.

.. table:: Macro clock pins against their stations

   ==================  ===============  ===============  ===============  ===============
   Macros              2.2, SS          2.2, FF          3.0, SS          3.0, FF
   ==================  ===============  ===============  ===============  ===============
   strip banks         +7.4 to +48.5    +2.9 to +34.7    -11.0 to +17.9   -11.2 to +19.4
   row buffers         +8.8 to +16.9    +3.3 to +11.4    -89.5 to -1.4    -64.6 to -3.4
   twiddle tables      -45.9 to -45.2   -27.5 to -26.9   +10.3 to +12.1   +11.4 to +13.0
   ==================  ===============  ===============  ===============  ===============

Insertion and port timing
-------------------------

The new tree is deeper than release 2.2's: the mean ``clk`` insertion at the registers is 208.3 ps at
SS and 142.1 ps at FF (release 2.2: 186.9 and 126.2 ps), and ``hclk``'s is 90.1 and 60.1 ps (86.3 and
57.8). A top balanced to release 2.2 must take the new figures from release 3.0's timing models. The
port registers stay within 11.3 ps of the mean at every corner. The table gives the port figures
(ps, after the clock pin's edge, from ``make lp-insertion-report``) and each budget's margin at SS.

.. table:: Port timing of release 3.0 against release 2.2

   =====================================  ======  ===========  ===========  ========================
   Figure                                 Corner  Release 2.2  Release 3.0  Budget and margin (3.0)
   =====================================  ======  ===========  ===========  ========================
   ``axi_*`` inputs, latest arrival       SS      588.6        638.7        380 ps, 258.7 ps left
   ``axi_*`` inputs, earliest arrival     FF      91.7         116.4        0 ps
   ``pt_in_*`` inputs, latest arrival     SS      705.1        744.0        425 ps, 319.0 ps left
   ``pt_in_*`` inputs, earliest arrival   FF      93.4         116.8        0 ps
   ``ahb_*`` inputs, latest arrival       SS      1222.5       1349.2       1.0 ns, 349.2 ps left
   ``axi_*`` outputs, largest             SS      433.7        481.4        met in sign-off
   ``pt_out_*`` outputs, largest          SS      501.8        542.6        met in sign-off
   ``ahb_*`` outputs, largest             SS      280.7        286.8        met in sign-off
   ``irq``, largest                       SS      258.4        266.3        met in sign-off
   =====================================  ======  ===========  ===========  ========================

Every port's arcs moved, since the layout is new: ``make lp-compare-views`` lists 10,250 arcs
changed against release 2.2's models (``build/lp/compare/liberty.rst``), and finds the abstract and
the four pin tables equal. The table gives the largest move of each interface's input arcs in the
``func`` models, where the arcs count from the clock at the block's pin; the deeper tree moves every
capture later, so the setup arcs shrink and the hold arcs grow.

.. table:: Largest moves of the input arcs, release 3.0 against release 2.2 (ps)

   ==========  ======  ===================  =========  ==================  =================
   Interface   Corner  Pin                  Arc        Release 2.2         Release 3.0
   ==========  ======  ===================  =========  ==================  =================
   ``axi_*``   SS      ``axi_rdata[110]``   setup      96.4                13.6
   ``axi_*``   SS      ``axi_arready``      hold       79.2                155.5
   ``axi_*``   FF      ``axi_arready``      hold       68.0                113.3
   ``pt_*``    SS      ``pt_in_data[240]``  setup      107.8               -31.3
   ``pt_*``    SS      ``pt_in_data[240]``  hold       60.9                173.7
   ``pt_*``    FF      ``pt_in_data[167]``  hold       41.9                112.4
   ``ahb_*``   SS      ``ahb_hwdata[5]``    setup      754.7               583.8
   ``ahb_*``   SS      ``ahb_hsize[0]``     hold       -25.2               24.4
   ``scan_*``  SS      ``scan_in[1]``       hold       39.2                127.1
   ==========  ======  ===================  =========  ==================  =================

The port budgets count from the mean clock arrival at the registers, not from the pin, and sign-off
meets them with the margins above: an input's minimum delay of 0 from the neighbour is held at
every corner. A top that times against the models must therefore allow for release 3.0's later
capture at the AXI and pass-through inputs: the hold arcs of ``axi_*`` and ``pt_*`` grew by up to
76 and 113 ps at SS and 45 and 71 ps at FF. Sign-off's ``slack`` and ``clocks`` checks judge the port budgets from
the mean clock arrival, and both pass.

The next change
---------------

A metal-only change on release 3.0 starts from its spare list (``gdynia_pa_spares.csv`` in its
views), whose spare field is made to release 2.1's sizing rule. Two rules apply that release 2.2
did not have:

- Keep each touched net's existing wiring and route only its new branch. Release 2.2's routing stage
  rerouted each touched net whole, so three of them left M5 and V4 and those masks changed with the
  rest (eight masks instead of six). Held wiring keeps every layer above the change (G-7).
- Hold the arcs of every port that the change does not touch within 2 ps in the views comparison,
  and list every move past 0.5 ps. New wires couple to the nets beside them: in release 2.2's
  scratch trial two pass-through inputs whose first buffers stood beside the change moved by 1.6 ps
  (G-8).

The memory gates, the bank output stations' gates and the stream unit's gate are on the clock trees
and are not spares; a change must not take their enables or move them.

Release 4.0, the four-lane derivative
=====================================

Release 4.0 is release 3.0's block with four butterfly lanes (LANES = 4) and REVISION 0x05, in
release 3.0's outline, pins and pin order, with its register map, clocks, budgets, clock gates and
spare field. A top that holds release 3.0 takes release 4.0 by all of its views: the abstract and the
four pin tables are release 3.0's (``make lanes4-compare-views``), and the placement, clock tree,
wiring and timing models are new. Software tells it from release 3.0 by REVISION and by the block's
cycle count. The figures below come from release 4.0's sign-off on ``ceef41f``
(``runs/lanes4-3.rst``), with the register file's held-take flop.

Throughput at four lanes
------------------------

.. table:: Cycles per block at LANES = 4, memory latency 40 cycles

   ==========  ========================  ===========  ========================================
   n           Cycles                    At 833 ps    Source
   ==========  ========================  ===========  ========================================
   4,096       24,382 to 24,431 (25,345  20 us        ``make lanes4-cycle-figures``
               for the first after                    (first after reset: sign-off's
               reset)                                 test=workload)
   16,384      104,694 to 104,743        87 us        ``make lanes4-cycle-figures``
   65,536      462,439 to 462,487        385 us       ``make lanes4-cycle-figures``
   1,048,576   about 8.92 million        7.4 ms       estimate from the cycle formula in the
                                                      specification
   ==========  ========================  ===========  ========================================

The first 4,096-bit block after reset takes 25,345 cycles against the bound of 128,000 / LANES =
32,000, and the workload of four blocks 82.6 us against release 3.0's 161.5 us.

Power
-----

Release 4.0 draws 159.9 mW over the workload at TT (sign-off's ``power_mw``) against release 3.0's
128.0 mW, in half the time, so the workload takes 13,200 nJ against 20,673 nJ. The chip's supply for
this place was sized for releases 2.0 to 2.2 at 207.2 mW, which leaves 47.3 mW. The static drop at
the new power is 1.52% on the worse rail (10.7 mV), against 1.02% in release 3.0 and the 3% limit.

.. table:: Power of the workload at TT by kind (sign-off figures, mW; each kind holds its own leakage)

   ======================  ===========  ===========
   Kind                    Release 3.0  Release 4.0
   ======================  ===========  ===========
   macros                  81.6         89.6
   clock network           11.2         15.4
   sequential              23.3         34.2
   combinational           12.0         20.7
   of all, leakage         2.7          2.8
   ``power_mw``            128.0        159.9
   workload time           161.5 us     82.6 us
   ``workload_energy_nj``  20,673       13,200
   ======================  ===========  ===========

Insertion and port timing
-------------------------

The tree reaches 21,524 ``clk`` registers; their mean insertion is 238.1 ps at SS and 161.9 ps at FF
(release 3.0: 208.3 and 142.1 ps), and ``hclk``'s is 87.3 and 57.9 ps (90.1 and 60.1). Every macro
clock pin lands within -17.7 to -6.3 ps of its own stations at SS (release 3.0: -89.5 to +17.9),
and 477 hold cells stand on the nets into the macros' data inputs (release 3.0: 657). The port
registers stay within 15.3 ps of the mean at every corner. The table gives the port figures (ps,
after the clock pin's edge, from ``make lanes4-insertion-report``) and each input budget's margin
at SS.

.. table:: Port timing of release 4.0 against release 3.0

   =====================================  ======  ===========  ===========  ========================
   Figure                                 Corner  Release 3.0  Release 4.0  Budget and margin (4.0)
   =====================================  ======  ===========  ===========  ========================
   ``axi_*`` inputs, latest arrival       SS      638.7        666.7        380 ps, 286.7 ps left
   ``axi_*`` inputs, earliest arrival     FF      116.4        122.7        0 ps
   ``pt_in_*`` inputs, latest arrival     SS      744.0        731.6        425 ps, 306.6 ps left
   ``pt_in_*`` inputs, earliest arrival   FF      116.8        129.6        0 ps
   ``ahb_*`` inputs, latest arrival       SS      1349.2       1311.8       1.0 ns, 311.8 ps left
   ``axi_*`` outputs, largest             SS      481.4        550.0        met in sign-off
   ``pt_out_*`` outputs, largest          SS      542.6        530.5        met in sign-off
   ``ahb_*`` outputs, largest             SS      286.8        262.3        met in sign-off
   ``irq``, largest                       SS      266.3        256.0        met in sign-off
   =====================================  ======  ===========  ===========  ========================

``make lanes4-compare-views`` lists 10,250 arcs changed against release 3.0's models
(``build/lanes4/compare/liberty.rst``). The table gives the largest move of each interface's input
arcs in the ``func`` models at SS and FF, from the lines of that comparison. The hold arcs of
``axi_*`` fell back by up to 54 ps at SS, and those of ``pt_*`` grew by up to 82 ps; the cause was not
traced, and sign-off's port budgets are met.

.. table:: Largest moves of the input arcs, release 4.0 against release 3.0 (ps)

   ==========  ======  ===================  =========  ==================  =================
   Interface   Corner  Pin                  Arc        Release 3.0         Release 4.0
   ==========  ======  ===================  =========  ==================  =================
   ``axi_*``   SS      ``axi_rdata[220]``   setup      5.8                 93.7
   ``axi_*``   SS      ``axi_rdata[226]``   hold       130.8               76.5
   ``axi_*``   FF      ``axi_rdata[226]``   hold       114.0               88.5
   ``pt_*``    SS      ``pt_in_data[11]``   setup      -27.5               97.8
   ``pt_*``    SS      ``pt_in_data[154]``  hold       124.3               205.8
   ``pt_*``    FF      ``pt_in_data[108]``  hold       50.5                115.1
   ``ahb_*``   SS      ``ahb_hwdata[5]``    setup      583.8               723.1
   ``ahb_*``   SS      ``ahb_hwdata[21]``   hold       62.6                22.4
   ``scan_*``  SS      ``scan_in[6]``       setup      4.1                 87.3
   ==========  ======  ===================  =========  ==================  =================

Sign-off's ``slack`` and ``clocks`` checks judge the port budgets from the mean clock arrival, and
both pass; the AXI ready class stands at +33.3 ps at SS (``axi_awready`` into the write address
offset registers).

The next change
---------------

A metal-only change on release 4.0 starts from its spare list (``gdynia_pa_spares.csv`` in its
views): 58 clusters, 1,105 spare cells, made to release 2.1's sizing rule, with every placed cell
within 25.0 um of a cluster. Release 3.0's two rules for such a change hold here too.

Scan
====

There are eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), stitched by placement.

.. table:: Scan chains

   =======  ======  ============  =======================================
   Chain    Clock   Flops         Notes
   =======  ======  ============  =======================================
   0 to 5   clk     2,379 each
   6        clk     2,378
   7        hclk    334           the register file and the fabric side (332
                                  in release 1.0)
   =======  ======  ============  =======================================

In shift mode you drive ``scan_mode`` and ``scan_en`` to 1 and run both clock pins at 200 MHz.
``scan_mode`` makes every clock gate transparent. Hold both at 0 in functional mode. The kit's scan flop
has only an inverted output, so the bits of chains 0 to 5 leave ``scan_out`` complemented and those of
chains 6 and 7 true (``make check-scan-shift`` reports each chain). The chains' order of flops is in the
netlist.

Release 2.1's chains hold its spare flops: 2,385 flops on each of chains 0 to 5, 2,384 on chain 6
and 340 on chain 7, of which 42 ``clk`` and 6 ``hclk`` flops are spares. A spare flop shifts like
any other, so a pattern for release 2.1 must allow for them, and a later metal-only change leaves the
chains as they are.

Release 3.0's chains hold 2,388 flops on each of chains 0 to 5, 2,382 on chain 6 and 341 on chain 7,
its own spare flops among them. Chains 0 to 6 leave ``scan_out`` true and chain 7 complemented
(``make lp-check-scan-shift``), so a pattern for release 3.0 is built from its own netlist.

Release 4.0's chains hold 3,075 flops on each of chains 0 to 5, 3,072 on chain 6 and 338 on chain 7,
its 61 spare flops among them; the register file's held-take flop is outside the chains. Chains 0 to
5 leave ``scan_out`` complemented and chains 6 and 7 true (``make lanes4-check-scan-shift``).

.. include:: bank_latency.rst

.. include:: bank_latency_2.0.rst

.. include:: bank_latency_2.1.rst

.. include:: bank_latency_2.2.rst

.. include:: bank_latency_3.0.rst

.. include:: bank_latency_4.0.rst

Hand-off views
==============

``make eco1-views`` builds the views of release 1.1 from its finished layout into ``build/eco1/views``,
``make views`` those of release 1.0 into ``build/views``, and ``make grade-views`` those of release 2.0
into ``build/g1200/views``, and ``make spares-views`` those of release 2.1, with the spare list
``gdynia_pa_spares.csv``, into ``build/spares/views``. None is committed; each is rebuilt from the repository. The abstract's
outline and pins are the same in all releases, and the constraints the same in 1.0 and 1.1; release
2.0's constraints carry its 833 ps clock and the bounds derived from it.

.. table:: Views

   ================================  ==================================================================
   File                              Content and use
   ================================  ==================================================================
   ``gdynia_pa.gds``                 the merged layout; the 18 SRAM macros are named black boxes, since
                                     the kit has only their abstracts
   ``gdynia_pa.lef``                 the abstract: outline, pins with their layers, obstructions by
                                     layer, and the M9 supply pins
   ``gdynia_pa_func_ss.lib``,        timing models in functional mode at SS, TT and FF, and at SS in
   ``_func_tt.lib``,                 shift mode, written one corner a session
   ``_func_ff.lib``,
   ``_shift_ss.lib``
   ``gdynia_pa.v``                   the final netlist without fill cells
   ``gdynia_pa_ss.spef``,            the extracted parasitics for each corner
   ``_tt.spef``, ``_ff.spef``
   ``gdynia_pa_func.sdc``,           the constraints of each mode as plain commands and numbers
   ``gdynia_pa_shift.sdc``
   ================================  ==================================================================

The kit has one set of extraction rules, so the three SPEF files hold the same extraction under three
names. The corners differ in their cell libraries only; if your flow times with an RC spread, apply it
to these files.

The timing models' arcs carry no on-chip variation. Time them with the same derates as the block's
constraints (5% on cells and wires, 10% on the typical-only macro views), and read the macro Liberty
files beside them, so that the derates meet the same cells. The models were written from constraints
without the ports' driving cells, so that the clock port's driver is not counted into every arc.
``make check-views`` reads the views back: the LEF and the GDS give the same outline and the same pins
on the same edges and layers, and each model's slack on named port paths agrees with flat routed
timing, at SS, TT and FF in functional mode and at SS in shift (within 0.55 ps for release 2.0, whose
views ``make grade-check-views`` reads). ``make eco1-lec-final`` proves the 1.1 netlist equal to the patched RTL,
``make lec-final`` the 1.0 netlist equal to the 1.0 RTL, and ``make grade-lec-final`` the 2.0 netlist
equal to the grade's RTL (release 1.1's).

``make lanes4-views`` builds release 4.0's views, with its spare list, into ``build/lanes4/views``.
In release 4.0's sign-off of ``runs/lanes4-3.rst``, ``make lanes4-check-views`` found
the LEF and the GDS in agreement on the outline and all 1,295 signal pins, and each model within
0.67 ps of flat routed timing at SS, TT, FF and shift SS; the hand-off netlist was proved equal to
release 4.0's RTL (``make lanes4-lec-final``), and ``make lanes4-compare-views`` found the abstract
and the four pin tables equal to release 3.0's.
