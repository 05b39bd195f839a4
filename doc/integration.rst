===========================
Gdynia-PA integration notes
===========================

Gdynia-PA is one flat block (``gdynia_pa``) placed between the reconciliation engine on its west and
the key store on its east, with the NoC router beside its south edge. It is built with two butterfly
lanes (LANES = 2), and its outline is about 376 x 188 um (estimate from the trial synthesis,
runs/synthesis-1.rst). The outline is being rebuilt from that synthesis and is frozen from the first
full pass. These notes give what you need to connect it. The ports and registers are specified in the
interface document and the function, clocks and floorplan in the specification.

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

Pass-through
============

The neighbor's bus (``pt_in_data``, ``pt_in_valid``, ``pt_in_side``, 265 bits) enters on the west edge
and leaves as ``pt_out_*`` on the east edge exactly two ``clk`` edges later. The stages have no reset,
so the stream is carried through every reset of the block. Bit i of ``pt_out_*`` is on the same
track as bit i of ``pt_in_*``, so the neighbors line up without a jog. Each side has a budget of
425 ps. The pin order for both neighbors is part of the hand-off.

Pins
====

.. table::

   =====  ====================================================================
   Edge   Pins
   =====  ====================================================================
   north  ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``ahb_*``, ``irq``, ``scan_*``
   south  ``axi_*``
   west   ``pt_in_*``
   east   ``pt_out_*``
   =====  ====================================================================

Signals use M1 to M7. The supply pins are on M9, and M8 and M9 carry the block's top mesh.

Scan
====

There are eight chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chain 7 holds the ``hclk`` registers and
chains 0 to 6 the ``clk`` registers. In shift mode you drive ``scan_mode`` and ``scan_en`` to 1 and run
both clock pins at 200 MHz. ``scan_mode`` makes every clock gate transparent. Hold both at 0 in
functional mode. The chain lengths are given with the netlist.

Hand-off views
==============

The block will be handed over as GDS, LEF (abstract), Liberty timing models for each corner, the
netlist, SPEF, the SDC of each mode, the pin order for both neighbors and the NoC, and a note of the
strip bank latency as shown in simulation and in routed timing. None of these views exists yet at
LANES = 2, and they are built by ``make`` from the block's own checkout.
