==========================
Gdynia-PA interface
==========================

This document gives what is seen at the ports and registers of ``gdynia_pa``. The top module has one
parameter, LANES (4). Budgets are the external input or output delay, from the specification's
limits. Every ``axi_*`` and ``pt_*`` port is timed on ``clk``, and every ``ahb_*`` port and ``irq`` on
``hclk``.

Ports
=====

Clocks, resets and scan
-----------------------

.. table::

   ==============  ===  =====  ======  =========================================================
   Port            Dir  Width  Clock   Function
   ==============  ===  =====  ======  =========================================================
   ``clk``         in   1              core clock, 943 ps
   ``rst_n``       in   1              core reset, active low, asynchronous assertion; also the
                                       AXI link's reset
   ``hclk``        in   1              fabric clock, 2.0 ns, asynchronous to ``clk``
   ``hresetn``     in   1              fabric reset, active low, asynchronous assertion
   ``scan_in``     in   8      chain   chain inputs; chain 7 on ``hclk``, 0 to 6 on ``clk``
   ``scan_out``    out  8      chain   chain outputs, low until the chains are stitched
   ``scan_en``     in   1              shift enable, 0 in ``func``
   ``scan_mode``   in   1              opens every clock gate, 0 in ``func``
   ==============  ===  =====  ======  =========================================================

The scan ports have a 2.0 ns budget in ``shift`` and are not timed in ``func``.

AXI4 master (south edge, 380 ps in and out)
-------------------------------------------

.. table::

   ================  ===  =====  =========================================================
   Port              Dir  Width  Function
   ================  ===  =====  =========================================================
   ``axi_awaddr``    out  40     write address, bits 4:0 always 0
   ``axi_awlen``     out  8      beats - 1
   ``axi_awvalid``   out  1
   ``axi_awready``   in   1
   ``axi_wdata``     out  256    eight residues or 32 bytes, byte 0 in bits 7:0
   ``axi_wstrb``     out  32     byte enables; partial only for P5's output bytes
   ``axi_wlast``     out  1
   ``axi_wvalid``    out  1
   ``axi_wready``    in   1
   ``axi_bresp``     in   2      anything but OKAY (0) sets AXI_ERROR for the block
   ``axi_bvalid``    in   1
   ``axi_bready``    out  1
   ``axi_araddr``    out  40     read address, bits 4:0 always 0
   ``axi_arlen``     out  8      beats - 1
   ``axi_arvalid``   out  1
   ``axi_arready``   in   1
   ``axi_rdata``     in   256
   ``axi_rresp``     in   2      anything but OKAY (0) sets AXI_ERROR for the block
   ``axi_rlast``     in   1
   ``axi_rvalid``    in   1
   ``axi_rready``    out  1
   ================  ===  =====  =========================================================

Every burst is INCR with 32-byte beats (AxSIZE = 5) and never crosses a 4 KB boundary. The port has no
IDs, so responses return in order. Reads are always full beats. While the core is in reset every
``axi_*valid`` and ``axi_*ready`` output is low. The signals that the port omits are given in the
integration notes.

Pass-through (west in, east out, 425 ps each side)
--------------------------------------------------

.. table::

   ==================  ===  =====  ==================================================
   Port                Dir  Width  Function
   ==================  ===  =====  ==================================================
   ``pt_in_data``      in   256    west edge
   ``pt_in_valid``     in   1      west edge
   ``pt_in_side``      in   8      west edge
   ``pt_out_data``     out  256    east edge, ``pt_in_data`` two ``clk`` edges later
   ``pt_out_valid``    out  1      east edge, ``pt_in_valid`` two ``clk`` edges later
   ``pt_out_side``     out  8      east edge, ``pt_in_side`` two ``clk`` edges later
   ==================  ===  =====  ==================================================

The two stages have no reset, so the stream passes through every reset of the block unchanged. After
power-up the outputs are unknown until two ``clk`` edges have passed.

AHB-Lite slave (north edge, 1.0 ns)
-----------------------------------

.. table::

   ==================  ===  =====  ==========================================================
   Port                Dir  Width  Function
   ==================  ===  =====  ==========================================================
   ``ahb_hsel``        in   1
   ``ahb_haddr``       in   12     byte address inside the block's 4 KB window
   ``ahb_htrans``      in   2      NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   ``ahb_hwrite``      in   1
   ``ahb_hsize``       in   3      only 3'b010 (word) is legal
   ``ahb_hwdata``      in   32
   ``ahb_hready``      in   1      bus HREADY
   ``ahb_hreadyout``   out  1
   ``ahb_hresp``       out  1      0 OKAY, 1 ERROR (two-cycle response)
   ``ahb_hrdata``      out  32
   ``irq``             out  1      level, active high, \|(IRQ_STATUS & IRQ_EN)
   ==================  ===  =====  ==========================================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 at an ``hclk`` edge.
Transfers complete with no wait state, except the first after ``hresetn`` (see below). An IDLE or BUSY
transfer gets a zero-wait OKAY and has no effect.

Registers
=========

All registers are 32 bits and are reached by word accesses only. Bits not listed read 0 and ignore
writes. Reads never have side effects.

.. table::

   ======  ============  ======  ==============  ======================================================
   Offset  Name          Access  Reset           Fields
   ======  ============  ======  ==============  ======================================================
   0x000   ID            RO      0x4750_4101     identification
   0x004   CTRL          WO      0               bit 0 START: 1 starts a block, 0 does nothing; reads 0
   0x008   STATUS        RO      see below       bit 0 BUSY, bit 1 DONE, bit 2 CORE_RESET,
                                                 bit 3 ABORTED, bit 4 AXI_ERROR
   0x00C   IRQ_EN        RW      0               bit 0 DONE, bit 1 ABORT
   0x010   IRQ_STATUS    RW1C    0               bit 0 DONE, bit 1 ABORT
   0x014   LOGK          RW      0               bits 3:0, log2 k, legal 6 to 10
   0x018   RLEN          RW      0               bits 11:0, r / 256
   0x020   KEY_LO        RW      0               key bits base, bits 31:5 (4:0 read 0)
   0x024   KEY_HI        RW      0               key bits base, bits 39:32 in bits 7:0
   0x028   SEED_LO       RW      0               seed bits base, as KEY_LO
   0x02C   SEED_HI       RW      0               as KEY_HI
   0x030   W0_LO         RW      0               scratch W0 base (4n bytes), as KEY_LO
   0x034   W0_HI         RW      0               as KEY_HI
   0x038   W1_LO         RW      0               scratch W1 base (4n bytes), as KEY_LO
   0x03C   W1_HI         RW      0               as KEY_HI
   0x040   S_LO          RW      0               scratch S base (4n bytes), as KEY_LO
   0x044   S_HI          RW      0               as KEY_HI
   0x048   OUT_LO        RW      0               output base (r/8 bytes), as KEY_LO
   0x04C   OUT_HI        RW      0               as KEY_HI
   0x050   CYCLES        RO      0               ``clk`` cycles of the last finished block, from the
                                                 core's copy of the configuration to its done
   ======  ============  ======  ==============  ======================================================

.. table:: STATUS bits

   ===  ==========  ==========================================================  ========================
   Bit  Name        Set by                                                      Cleared by
   ===  ==========  ==========================================================  ========================
   0    BUSY        an accepted START; after ``hresetn``, the core's busy       done, abort, or the core
                    level                                                       reporting idle
   1    DONE        the done of a block started here                            an accepted START
   2    CORE_RESET  the core in reset or in its reload window (a level)         the core out of reset
   3    ABORTED     ``rst_n`` seen while BUSY                                   an accepted START
   4    AXI_ERROR   done of a block that saw an error response                  an accepted START
   ===  ==========  ==========================================================  ========================

After ``hresetn``, STATUS reads BUSY as the core's busy level, CORE_RESET as the core's state, and 0 in
the other bits. IRQ_STATUS.DONE is set with DONE, and IRQ_STATUS.ABORT with ABORTED. CYCLES and
AXI_ERROR are updated together with DONE.

Responses
=========

Reads of mapped registers are always OKAY. The following get the two-cycle ERROR response and change
nothing:

.. table::

   ========================================================  =========================================
   Access                                                    Outcome
   ========================================================  =========================================
   unmapped offset (0x01C, and 0x054 to 0xFFC)               ERROR, read data 0
   ``ahb_hsize`` other than word                             ERROR, even to a mapped register
   word access with ``ahb_haddr[1:0]`` not 0                 ERROR
   write to ID, STATUS or CYCLES                             ERROR
   write to CTRL while BUSY (START or 0)                     ERROR, the running block is unchanged
   write to LOGK .. OUT_HI while BUSY                        ERROR, the register and the running
                                                             block are unchanged
   START while CORE_RESET                                    ERROR, nothing starts
   START with LOGK outside 6..10, RLEN = 0 or r > n - 256    ERROR, nothing starts
   ========================================================  =========================================

When several of these hold at once the response is the same ERROR, so their order is free. IRQ_EN and
IRQ_STATUS are writable at any time. A write of 0 to CTRL while idle is OKAY and does nothing.

Start and completion
====================

You set LOGK, RLEN and the six bases, optionally IRQ_EN, and then write 1 to CTRL. The START is
accepted with OKAY, BUSY reads 1 from the next access on, and DONE, ABORTED and AXI_ERROR read 0. The
configuration registers are frozen until the block ends, and the core copies them when it sees the
start. At the end DONE is set, BUSY clears, CYCLES and AXI_ERROR are loaded, and IRQ_STATUS.DONE is
set. The output is in memory when DONE is seen, because the core reports done only after the last
write response of P5.

An error response on AXI (RRESP or BRESP not OKAY) does not stop the block. It runs to its end with
whatever data arrived, and its done sets AXI_ERROR. The output of such a block is not valid.

Where requests meet
===================

.. table::

   ===============================================  ==============================================================
   Case                                             Outcome
   ===============================================  ==============================================================
   done event and a write of 1 to IRQ_STATUS.DONE   the bit stays set (the event wins)
   in one ``hclk`` cycle
   abort and a write of 1 to IRQ_STATUS.ABORT in    the bit stays set
   one cycle
   START accepted while ``rst_n`` falls             either the core starts and the block is then cut (ABORTED),
                                                    or the core is already in reset and drops the start
                                                    (ABORTED as well, as BUSY was set). A block never runs
                                                    without a report
   START in the cycle that CORE_RESET clears        accepted if CORE_RESET read 0 in that cycle's address
                                                    phase, else ERROR
   write to IRQ_EN while the matching status bit    ``irq`` follows in the next cycle
   is set
   configuration write while CORE_RESET and not     OKAY, stored, used by the next START
   BUSY
   write of 1 to an IRQ_STATUS bit that is 0        no effect
   AXI read and write channels                      independent, their order is free; a read of W0, W1 or S
                                                    in one pass never overlaps a write of the same area
   the stream's two strip channels                  always different banks in one cycle
   ===============================================  ==============================================================

Resets in mid-transfer
======================

.. table::

   ======================================  ===================================================================
   Case                                    Outcome
   ======================================  ===================================================================
   ``rst_n`` during an AXI write burst     every valid output falls at once. The NoC port is reset by the
                                           same ``rst_n`` and drops the burst. No later beat completes it
   ``rst_n`` with reads outstanding        the NoC port drops them. No stale R or B response reaches the next
                                           block
   ``rst_n`` during a block                CORE_RESET, then BUSY clears and ABORTED and IRQ_STATUS.ABORT are
                                           set. The core never repeats the last start after release
   ``rst_n`` while idle                    CORE_RESET only. No ABORT, no DONE, no ``irq``
   ``rst_n`` after a finished block        no second DONE, no ``irq``, no second run
   ``hresetn`` during an AHB transfer      the transfer is lost and the AHB master (reset with it) does not
                                           expect a response. ``ahb_hreadyout`` is 1 during reset
   ``hresetn`` during a block              the block runs to its end with the configuration it copied. BUSY
                                           reads 1 while the core is busy. Its done is discarded (no DONE,
                                           no ``irq``, CYCLES unchanged)
   ``hresetn`` while idle                  registers return to reset values. No event is raised
   any reset during pass-through traffic   no effect. Every beat leaves two ``clk`` edges after it entered
   ======================================  ===================================================================

A START after a core reset is accepted once CORE_RESET reads 0, which happens within 8 ``hclk``
cycles of the rise of ``rst_n``. The engine then runs a complete block.

First access after a reset
==========================

.. table::

   ==========================================  =============================================================
   Case                                        Outcome
   ==========================================  =============================================================
   AHB address phase at the first ``hclk``     taken. Its data phase holds ``ahb_hreadyout`` low until the
   edge after ``hresetn`` rises                registers leave reset (two ``hclk`` edges after the rise),
                                               then completes normally. A write is stored, a read returns
                                               the register's value
   AHB access right after ``rst_n`` rises      served normally. STATUS shows CORE_RESET, and START gets
                                               ERROR until CORE_RESET clears
   AXI after ``rst_n`` rises                   every valid stays low until a block is started
   Pass-through                                unaffected
   ==========================================  =============================================================

Reset lengths
=============

``rst_n`` must be low for at least 16 ``clk`` cycles and 8 ``hclk`` cycles, and ``hresetn`` for at
least 8 ``hclk`` cycles and 16 ``clk`` cycles. Both clocks must run during either reset. The
specification derives these figures.

Memory images
=============

``python3 model/gpa_model.py case --logk L --r R --seed S --out DIR`` writes a case for the testbench.
Each ``.hex`` file starts with a comment line naming its command, followed by one 256-bit beat per line
as 64 hex digits with byte 0 last (so ``$readmemh`` into ``logic [255:0]`` puts byte 0 in bits 7:0).

.. table::

   ==============  =================  ==============================================
   File            Region (base)      Contents
   ==============  =================  ==============================================
   ``case.txt``                       name and hex value per line: logk, rlen, r, n,
                                      and the six bases
   ``key.hex``     KEY                n/8 key bytes
   ``seed.hex``    SEED               n/8 seed bytes
   ``w0_p1.hex``   W0                 residues after P1
   ``s_p2.hex``    S                  residues after P2
   ``w0_p3.hex``   W0                 residues after P3
   ``w1_p4.hex``   W1                 residues after P4
   ``out.hex``     OUT                r/8 output bytes after P5
   ==============  =================  ==============================================

The model's bases put W0, W1 and S off 4 KB alignment, so the stream's split at 4 KB boundaries is
exercised. Cases generated this way are kept in ``tests/cases/``, together with
``mulmod_vectors.hex`` (a, b and a*b mod p as 6-digit hex, one vector a line) for the multiplier's
unit testbench. ``python3 model/gpa_model.py selftest`` checks that they are current.
