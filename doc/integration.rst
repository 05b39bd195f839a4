===========================
Gdynia-PA integration notes
===========================

Gdynia-PA is one flat block (``gdynia_pa``) of about 378 x 189 um, placed between the reconciliation
engine on its west and the key store on its east, with the NoC router beside its south edge. These
notes give what you need to connect it. The ports and registers are specified in the interface
document and the function, clocks and floorplan in the specification.

Clocks and resets
=================

Connect ``clk`` to the core clock (943 ps) and ``hclk`` to the fabric clock (2.0 ns). The two are
asynchronous, and every crossing between them is inside the block. Both clocks must run while either
reset is asserted.

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously. Each is released inside
the block through its own two-flop synchronizer, so you may release them at any time. Hold ``rst_n``
low for at least 16 ``clk`` cycles and 8 ``hclk`` cycles, and ``hresetn`` for at least 8 ``hclk``
cycles and 16 ``clk`` cycles. Either may be asserted alone. The block then behaves as the interface
document states and never reports a false done or repeats a start.

AXI link
========

``rst_n`` is the reset of the AXI link. You must reset the NoC's port on this link with the same
``rst_n``, as AXI requires of both ends of a link, so that a burst cut by a core reset is dropped at
both ends. Check that the NoC port's own reset needs no more than the 16 ``clk`` cycles above.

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

Every address is 32-byte aligned, bursts never cross a 4 KB boundary, and reads are always full
beats. Writes use ``axi_wstrb`` for partial beats. The block answers any error response by finishing
its block and reporting AXI_ERROR. The AXI pins are on the south edge, with a budget of 380 ps in and
out, which assumes the router is adjacent.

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
strip bank latency as shown in simulation and in routed timing. None of these views exists yet, and
they are built by ``make`` from the block's own checkout.
