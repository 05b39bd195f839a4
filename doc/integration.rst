===========================
Gdynia-PA integration notes
===========================

Gdynia-PA is one flat block (``gdynia_pa``) placed between the reconciliation engine on its west and
the key store on its east, with the NoC router beside its south edge. It is built with two butterfly
lanes (LANES = 2), and its outline is 380.16 x 190.08 um (72,261 um2), frozen with the RTL. These
notes give what you need to connect it. The ports and registers are specified in the interface
document and the function, clocks and floorplan in the specification.

Throughput
==========

The chip carries two of these engines. One block of n bits takes the cycles below on ``clk``.

.. table:: Cycles per block at LANES = 2, memory latency 40 cycles

   ==========  ========================  ===========  ========================================
   n           Cycles                    At 943 ps    Source
   ==========  ========================  ===========  ========================================
   4,096       about 48,110 (49,078      45 us        testbench run test=workload
               for the first after
               reset)
   16,384      207,904                   196 us       testbench run test=k128
   65,536      922,194 (first after      870 us       testbench run test=k256
               reset)
   1,048,576   about 17.84 million       16.8 ms      estimate from the cycle formula in the
                                                      specification
   ==========  ========================  ===========  ========================================

A block started at once after a core reset waits about 930 cycles for the twiddle tables. The
specification's goal for a 4,096-bit block is the two-lane bound, 128,000 / LANES = 64,000 cycles,
which the block meets.

Clocks and resets
=================

Connect ``clk`` to the core clock (943 ps) and ``hclk`` to the fabric clock (2.0 ns). The two are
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
                                to 256, or 384 in P4, so the NoC limits them with ``axi_arready``.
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
drop was 1.17% on VDD (8.2 mV) and 0.98% on VSS (6.8 mV) in the release run (``runs/signoff-3.rst``). The drop at the macros'
Liberty power alone was not run, and is lower. The drop from your bumps to the M9 straps comes on top.

The power in the workload (four 4,096-bit blocks back to back, test=workload) was 180.6 mW at TT,
of which 137.1 mW in the macros, 9.5 mW in the clock network and 2.5 mW leakage, in the release run.

Scan
====

There are eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), stitched by placement.

.. table:: Scan chains

   =======  ======  ============  =======================================
   Chain    Clock   Flops         Notes
   =======  ======  ============  =======================================
   0 to 5   clk     2,379 each
   6        clk     2,378
   7        hclk    332           the register file and the fabric side
   =======  ======  ============  =======================================

In shift mode you drive ``scan_mode`` and ``scan_en`` to 1 and run both clock pins at 200 MHz.
``scan_mode`` makes every clock gate transparent. Hold both at 0 in functional mode. The kit's scan flop
has only an inverted output, so the bits of chains 0 to 5 leave ``scan_out`` complemented and those of
chains 6 and 7 true (``make check-scan-shift`` reports each chain). The chains' order of flops is in the
netlist.

.. include:: bank_latency.rst

Hand-off views
==============

``make views`` builds the views from the finished layout into ``build/views``. None is committed;
each is rebuilt from the repository.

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
on the same edges and layers, and the models' slack on named port paths agrees with flat routed
timing at SS and FF. ``make lec-final`` proves the netlist equal to the RTL.
