==========================
Gdynia-PA interface
==========================

This document gives what is seen at the ports and registers of ``gdynia_pa`` in release 4.0 (ID
revision 0x05), which is release 3.0 (revision 0x04) with four butterfly lanes in place of two: the
same ports, pins, registers and function, in fewer cycles per block (`Cycles per block`_). Release 3.0
is release 2.2 (revision 0x03) with the same ports, registers and cycles.
Releases 1.1, 2.0 and 2.1 (revision 0x02) are release 2.2 without LOCK, and release
1.0 also lacks the ERROR interrupt: see `Releases without LOCK`_ and `Difference from release 1.0`_.
The ports, pins, budgets and AXI traffic are the same in every release; releases 2.0 to 4.0 run
``clk`` at 833 ps. The top module has one
parameter, LANES, which is 4 in release 4.0 and 2 before it, and changes only the block's speed and size.
Budgets are the external
input or output delay, from the specification's limits. Every ``axi_*`` and ``pt_*`` port is timed on
``clk``, and every ``ahb_*`` port and ``irq`` on ``hclk``.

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
   ``axi_awlen``     out  8      beats - 1, at most 7
   ``axi_awvalid``   out  1
   ``axi_awready``   in   1
   ``axi_wdata``     out  256    eight residues or 32 bytes, byte 0 in bits 7:0
   ``axi_wstrb``     out  32     all ones, or one-hot for P5's output bytes
   ``axi_wlast``     out  1
   ``axi_wvalid``    out  1
   ``axi_wready``    in   1
   ``axi_bresp``     in   2      anything but OKAY (0) sets AXI_ERROR for the block
   ``axi_bvalid``    in   1
   ``axi_bready``    out  1      1 whenever the core is out of reset
   ``axi_araddr``    out  40     read address, bits 4:0 always 0
   ``axi_arlen``     out  8      always 0 (single beats)
   ``axi_arvalid``   out  1
   ``axi_arready``   in   1
   ``axi_rdata``     in   256
   ``axi_rresp``     in   2      anything but OKAY (0) sets AXI_ERROR for the block
   ``axi_rlast``     in   1      must be 1 with every beat
   ``axi_rvalid``    in   1
   ``axi_rready``    out  1      1 whenever the core is out of reset
   ================  ===  =====  =========================================================

Every output comes from a register. The data and response inputs are taken into flops at the port.
The three ready inputs also steer the issue logic in the cycle in which they arrive, so their
external delay must stay within the 380 ps budget.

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
   ``ahb_htrans``      in   2      bit 1 starts a transfer; bit 0 is not read
   ``ahb_hwrite``      in   1
   ``ahb_hsize``       in   3      only 3'b010 (word) is legal
   ``ahb_hwdata``      in   32
   ``ahb_hready``      in   1      bus HREADY
   ``ahb_hreadyout``   out  1
   ``ahb_hresp``       out  1      0 OKAY, 1 ERROR (two-cycle response)
   ``ahb_hrdata``      out  32
   ``irq``             out  1      level, active high, registered
   ==================  ===  =====  ==========================================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 at an ``hclk`` edge,
so NONSEQ and SEQ are treated alike. An IDLE or BUSY transfer gets a zero-wait OKAY and has no effect.
The response is decided and registered at the edge that ends the address phase, so every OKAY
transfer completes with no wait state, except one whose address phase is at the first or second
``hclk`` edge after ``hresetn`` rises (see "First access after a reset"). An ERROR holds ``ahb_hreadyout`` low with ``ahb_hresp`` high in the first cycle of the data
phase, and raises ``ahb_hreadyout`` with ``ahb_hresp`` still high in the second. ``ahb_hrdata`` is 0
for writes and for every ERROR.

A write is stored at the edge that ends its data phase. A read returns the register's value as it is
just after the edge that ends its address phase, so a read that follows a write at once returns the
written value, and a STATUS read that follows an accepted START at once returns BUSY.

Registers
=========

All registers are 32 bits and are reached by word accesses only. Bits not listed read 0 and ignore
writes. Reads never have side effects.

.. table::

   ======  ============  ======  ==============  ======================================================
   Offset  Name          Access  Reset           Fields
   ======  ============  ======  ==============  ======================================================
   0x000   ID            RO      0x4750_4105     identification, see `ID fields`_
   0x004   CTRL          WO      0               bit 0 START: 1 starts a block; reads 0
   0x008   STATUS        RO      see below       bit 0 BUSY, bit 1 DONE, bit 2 CORE_RESET,
                                                 bit 3 ABORTED, bit 4 AXI_ERROR
   0x00C   IRQ_EN        RW      0               bit 0 DONE, bit 1 ABORT, bit 2 ERROR
   0x010   IRQ_STATUS    RW1C    0               bit 0 DONE, bit 1 ABORT, bit 2 ERROR
   0x014   LOGK          RW      0               bits 3:0, log2 k, stored as written, legal 6 to 10
   0x018   RLEN          RW      0               bits 11:0, r / 256, stored as written
   0x01C   LOCK          RW      0               bit 0 LOCK: a write of 1 sets it, a write of 0 does
                                                 nothing, only ``hresetn`` clears it; while it is
                                                 set, OUT_LO and OUT_HI writes get ERROR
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
   0x050   CYCLES        RO      0               ``clk`` cycles of the last reported block
   ======  ============  ======  ==============  ======================================================

CYCLES counts ``clk`` cycles from the cycle in which the core copies the configuration to the cycle of
its done. It is loaded together with DONE. The time from the edge that stores the START to the
``hclk`` edge that raises ``irq`` is more than CYCLES + 2 ``clk`` cycles + 2 ``hclk`` cycles and at
most CYCLES + 3 ``clk`` cycles + 3 ``hclk`` cycles (6.8 to 10.2 ``clk`` cycles more than CYCLES at
833 ps, 6.2 to 9.4 at 943 ps). ``irq`` is a flop that holds \|(IRQ_STATUS & IRQ_EN), over all three bits, as it
stands after each ``hclk`` edge, so it follows a write to either register at the edge that stores the
write.

Cycles per block
----------------

A block's CYCLES depends on its size, the release's lane count and r (P5 writes only the r/8 output
bytes), and by up to 7 cycles on the phase of the START against the core's eight-cycle frames, not on
the key, the seed or the bases, as long as the AXI port answers without back-pressure. The figures
below were measured with the testbench's memory, which raises RVALID 40 ``clk`` cycles after a
read's address handshake, and BVALID 40 cycles after a write's last data beat or address handshake,
whichever is later, and holds every ready high. Each range runs from the least
to the greatest r, on blocks after the first started at random phases, at the 833 ps clock and, for
two lanes, also at 943 ps (``make lanes4-cycle-figures``).

.. table::

   ====  =========  ===========================  ===========================
   k     n          CYCLES, LANES = 2            CYCLES, LANES = 4
                    (releases 1.0 to 3.0)        (release 4.0)
   ====  =========  ===========================  ===========================
   64    4,096      48,062 to 48,111             24,382 to 24,431
   128   16,384     207,862 to 207,911           104,694 to 104,743
   256   65,536     922,194 (first after reset)  462,439 to 462,487
   ====  =========  ===========================  ===========================

A block started at once after the core leaves reset takes about 930 cycles more, while the twiddle
tables fill (25,333 cycles at k = 64 with four lanes). Larger blocks were not run: k = 1024 takes about
17.84 million cycles with two lanes and about 8.92 million with four (estimates from the reference
model and the measured overheads).

LOCK keeps a block's output away from an address that software set before it locked. Write the
output base, then 1 to LOCK: from then on OUT_LO and OUT_HI keep their values until the next fabric
reset, and every later block writes its output there. The other bases stay writable.

ID fields
---------

.. table::

   =====  ===========  =========  ===========================================================
   Bits   Field        Value      Meaning
   =====  ===========  =========  ===========================================================
   31:16  DESIGN       0x4750     the design's code, "GP" in ASCII
   15:8   MAJOR        0x41       the register map's major version, "A" in ASCII; a change
                                  here means a driver for an earlier map may not work
   7:0    REVISION     0x05       the release: 0x01 is release 1.0, 0x02 is releases 1.1,
                                  2.0 and 2.1, 0x03 is release 2.2, 0x04 is release 3.0, 0x05
                                  is release 4.0; set in metal from release 2.1
   =====  ===========  =========  ===========================================================

DESIGN and MAJOR are constants of the RTL. From release 2.1, each REVISION bit is driven by one
cell of a tie-high and tie-low pair placed side by side beside the register file's read path, so a
metal-only change can set a new REVISION by moving each changed bit's connection to the other cell
of its pair. Releases 2.0 and 2.1 are release 1.1's register map at a faster core clock, and read
the same ID.

Software tells the releases apart by REVISION. A driver written for release 1.0 works on release 1.1
unchanged: the new bits read 0 until IRQ_EN.ERROR is written, and IRQ_STATUS.DONE is still set for a
block that saw an AXI error.

IRQ_STATUS bits
---------------

.. table::

   ===  ======  ==============================================================  ======================
   Bit  Name    Set by                                                          Cleared by
   ===  ======  ==============================================================  ======================
   0    DONE    the edge that sets STATUS.DONE                                  a write of 1; ``hresetn``
   1    ABORT   the edge that sets STATUS.ABORTED                               a write of 1; ``hresetn``
   2    ERROR   the edge that sets STATUS.DONE, when that block's AXI_ERROR is  a write of 1; ``hresetn``
                set (STATUS.AXI_ERROR is set at the same edge)
   ===  ======  ==============================================================  ======================

An accepted START clears none of them. A block cut by a core reset is reported by ABORT only, so it
never sets ERROR, whatever its AXI responses were. A key store that must never forward a key from a
block with an error response enables ERROR in IRQ_EN and discards the block's output when
IRQ_STATUS.ERROR is set; the same block also sets IRQ_STATUS.DONE.

.. table:: STATUS bits

   ===  ==========  ========================================================  ==========================
   Bit  Name        Set by                                                    Cleared by
   ===  ==========  ========================================================  ==========================
   0    BUSY        an accepted START; ``hresetn``                            the done of the block,
                                                                              an abort, or, after
                                                                              ``hresetn``, the core
                                                                              reporting itself idle
   1    DONE        the done of a block started by an accepted START since    an accepted START
                    the last ``hresetn``
   2    CORE_RESET  ``rst_n``                                                 the core past its quiet
                                                                              window
   3    ABORTED     the core in reset while a block started here runs         an accepted START
   4    AXI_ERROR   the done of a block that saw an error response            an accepted START
   ===  ==========  ========================================================  ==========================

IRQ_STATUS.DONE is set with DONE and IRQ_STATUS.ABORT with ABORTED. CYCLES and AXI_ERROR are loaded
at the same edge as DONE. After ``hresetn`` BUSY reads 1 until the core is seen idle, which takes a
few cycles when no block runs. CORE_RESET follows the core with a delay of two to three ``hclk``
cycles.

Responses
=========

Reads of mapped registers with a word size at a word address are always OKAY. The following get the
two-cycle ERROR response and change nothing:

.. table::

   ==========================================================  =========================================
   Access                                                      Outcome
   ==========================================================  =========================================
   unmapped offset (0x054 to 0xFFC)                            ERROR, read data 0
   ``ahb_hsize`` other than word                               ERROR, even to a mapped register
   word access with ``ahb_haddr[1:0]`` not 0                   ERROR
   write to ID, STATUS or CYCLES                               ERROR
   any write to CTRL, whatever its data, while BUSY            ERROR, the running block is unchanged
   any write to CTRL, whatever its data, while CORE_RESET      ERROR, nothing starts
   any write to CTRL, whatever its data, with an illegal       ERROR, nothing starts
   configuration: LOGK outside 6 to 10, RLEN = 0, or
   RLEN > 2^(2 LOGK - 8) - 1 (r > n - 256)
   write to LOGK, RLEN or a base register while BUSY           ERROR, the register and the running
                                                               block are unchanged
   write to OUT_LO or OUT_HI while LOCK is set, or with a      ERROR, the output base is unchanged
   LOCK write of 1 in its data phase
   ==========================================================  =========================================

A write to CTRL is judged in its address phase, before its data arrive, so a write of 0 gets the
same ERROR as a START in each of these cases. A write of 0 that gets OKAY does nothing. The
configuration that is checked includes a write whose data phase ends at the same edge, so a START
right after the last configuration write is judged on the new values. When several of these cases
hold at once the response is the same ERROR, so their order is free. IRQ_EN, IRQ_STATUS and LOCK are
writable at any time.

Start and completion
====================

You set LOGK, RLEN and the six bases, optionally IRQ_EN, and then write 1 to CTRL. The START is
accepted with OKAY, and DONE, ABORTED and AXI_ERROR clear at the edge that stores it. BUSY reads 1 from
the next access on. The configuration registers cannot be written until the block ends, and the core
copies them when it sees the start. At the end DONE is set, BUSY clears, CYCLES and AXI_ERROR are
loaded, and IRQ_STATUS.DONE is set. The output is in memory when DONE is seen, because the core
reports done only after the last write response of P5. DONE follows the block's last AXI handshake by
at most 2k + 200 ``clk`` cycles and four ``hclk`` cycles.

Give every area its own addresses. The block does not order a read and a write of one address inside
a pass, so areas that overlap give a wrong result.

AXI traffic
===========

Reads are always single beats of 32 bytes (``axi_arlen`` = 0). Writes are INCR bursts of at most eight
32-byte beats (AxSIZE = 5), split so that none crosses a 4 KB boundary, with ``axi_wstrb`` all ones.
In P5 every output byte is its own single-beat write with a one-hot ``axi_wstrb``, and the byte is
repeated in every byte lane of the beat. Only bytes below r/8 of the output area are written. The port
has no IDs, so responses must return in order. ``axi_rready`` and ``axi_bready`` are 1 from the first
``clk`` cycle after the core reset, because every read is issued only against free buffer space. While
the core is in reset every valid and ready output is low.

An error response (``axi_rresp`` or ``axi_bresp`` not OKAY) does not stop the block. It runs to its end
with whatever data arrived, and its done sets AXI_ERROR. The output of such a block is not valid.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - done event and a write of 1 to IRQ_STATUS.DONE at one edge
     - the bit stays set (the event wins)
   * - abort and a write of 1 to IRQ_STATUS.ABORT at one edge
     - the bit stays set
   * - done event of a block with an AXI error and a write of 1 to IRQ_STATUS.ERROR at one edge
     - the bit stays set
   * - write of 1 to an IRQ_STATUS bit that is 0
     - no effect
   * - write to IRQ_EN while the matching IRQ_STATUS bit is set
     - ``irq`` changes at the edge that stores the write
   * - START and a configuration write back to back
     - the START is judged on the configuration with that write stored
   * - two STARTs back to back
     - the first is accepted, the second gets ERROR
   * - START whose address phase falls in the cycle that CORE_RESET clears
     - decided by CORE_RESET as the register file sees it at that edge: OKAY if it reads 0, else
       ERROR
   * - configuration write while CORE_RESET and not BUSY
     - OKAY, stored, used by the next START
   * - LOCK write of 1, then an OUT_LO or OUT_HI write back to back
     - the OUT write is judged on the new LOCK: ERROR, the base unchanged
   * - LOCK write of 1, then OUT writes with idle cycles between
     - each OUT write gets ERROR, the base unchanged
   * - OUT_LO or OUT_HI write, then a LOCK write of 1 back to back
     - the OUT write is stored, then LOCK is set
   * - read of LOCK in the data phase of a LOCK write of 1
     - returns 1
   * - LOCK write of 0, or of 0xFFFF_FFFE
     - OKAY, LOCK unchanged (0 stays 0, 1 stays 1)
   * - LOCK write while BUSY, or while CORE_RESET
     - OKAY, LOCK set; the running block keeps the base that it copied
   * - LOCK access with ``ahb_hsize`` other than word
     - ERROR, LOCK unchanged
   * - START after LOCK
     - the block writes its output to the base that was set before LOCK
   * - AXI read and write channels
     - independent, their order is free
   * - AXI write address and its data
     - the data may come before, with or after the address
   * - the stream unit's two strip channels
     - always different banks in one cycle

Resets
======

Both clocks must run while either reset is asserted. ``rst_n`` must be low for at least 16 ``clk``
cycles and 8 ``hclk`` cycles, and ``hresetn`` for at least 8 ``hclk`` cycles and 16 ``clk`` cycles.
At power-up ``rst_n`` must not be released before ``hresetn`` has been low for 8 ``hclk`` cycles.
Either reset may be asserted again at any time after its release. The specification derives these
figures in its section "Resets".

.. list-table:: Resets in mid-operation
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``rst_n`` during a block
     - CORE_RESET reads 1, BUSY clears, and ABORTED and IRQ_STATUS.ABORT are set. START gets ERROR
       until CORE_RESET reads 0. The core never repeats the last START after release.
   * - ``rst_n`` during an AXI write burst or with reads outstanding
     - every valid and ready output is low from the first ``clk`` edge after ``rst_n`` falls. The NoC
       port is reset by the same ``rst_n`` and drops the burst and the reads, so no later beat
       completes them and no stale response reaches the next block.
   * - ``rst_n`` while idle
     - CORE_RESET only. No ABORT, no DONE, no ``irq``, and the registers keep their values.
   * - ``rst_n`` some time after a finished block
     - CORE_RESET only. No second DONE, no ``irq``, no second run, the output is unchanged.
   * - ``rst_n`` within a few ns after a block has finished
     - either DONE or ABORTED is reported for that block, never both and never neither.
   * - START accepted just before the register file sees ``rst_n``
     - ABORTED and IRQ_STATUS.ABORT are set. The core either started the block and was cut, or never
       started it.
   * - ``hresetn`` during a block
     - the block runs to its end with the configuration it copied, and its output is complete. The
       registers read their reset values, BUSY reads 1 until the core is idle, and writes to CTRL and
       the configuration registers get ERROR meanwhile. Its done is discarded: no DONE, no ``irq``,
       CYCLES unchanged.
   * - ``hresetn`` within three ``hclk`` cycles after the edge that stores a START
     - the block may or may not run; after that it runs. Nothing is reported for it, and BUSY reads 1
       while it runs.
   * - ``hresetn`` while idle, or after a finished block
     - registers return to reset values, LOCK included. No event is raised and no block starts.
   * - ``rst_n`` alone with LOCK set
     - LOCK stays set, and an OUT write in the first cycle after the reset gets ERROR.
   * - functional use after scan shift
     - every ``hclk`` register, LOCK included, holds shifted data until ``hresetn`` has been low,
       and every ``clk`` register until ``rst_n`` has been low. Hold both resets at their minimum
       lengths, ``hresetn`` first, as at power-up.
   * - ``hresetn`` during an AHB transfer
     - the transfer is lost. A write is not stored and a read returns 0. The AHB master, reset with
       it, does not wait for a response.
   * - fabric reset with no AHB transfer taken
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY after every ``hclk`` edge of the reset, from the
       first, at power-up, after scan shift and when the reset falls in a held data phase.
   * - AHB address phase taken while ``hresetn`` is low
     - ``ahb_hreadyout`` is low for one cycle, then the transfer completes with OKAY and no effect.
   * - any reset during pass-through traffic
     - no effect. Every beat leaves two ``clk`` edges after it entered.

First access after a reset
==========================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - AHB address phase at the first or second ``hclk`` edge after ``hresetn`` rises
     - taken, and held with ``ahb_hreadyout`` low and OKAY until the registers have left reset. It
       completes at the fourth edge with its normal response. A write is stored, a read returns the
       register's value.
   * - AHB access right after ``rst_n`` rises
     - answered at once. STATUS shows CORE_RESET, and a write to CTRL gets ERROR until CORE_RESET
       reads 0, which happens within 8 ``hclk`` cycles of the rise of ``rst_n``, or within 10 ``hclk``
       cycles of the rise of ``hresetn`` where that comes later.
   * - START soon after ``rst_n`` rises
     - accepted once CORE_RESET reads 0. The core then waits for its twiddle tables, which are full
       1,033 ``clk`` cycles after it leaves reset, so a block started at once takes about 930 cycles
       longer (testbench run test=workload).
   * - AXI after ``rst_n`` rises
     - every valid stays low until a block is started. ``axi_rready`` and ``axi_bready`` rise at the
       first ``clk`` edge after the core leaves reset.

Releases 1.0 to 3.0 in a fabric reset
=====================================

In releases 1.0 to 3.0, ``ahb_hreadyout`` can be low after the first three ``hclk`` edges of a fabric
reset in which no transfer is taken: at power-up and after scan shift, depending on what the flops
held, and when the reset falls within two cycles after a transfer taken at the first or second edge
after a release. An address phase taken while ``hresetn`` is low holds ``ahb_hreadyout`` low for up to
four cycles there, and the transfer completes with OKAY and no effect, or with its normal response if
the registers leave reset meanwhile.

Releases without LOCK
=====================

Releases 1.1, 2.0 and 2.1 read ID 0x4750_4102. Offset 0x01C is unmapped there: any access gets
ERROR with read data 0, and OUT_LO and OUT_HI are writable whenever the block is not BUSY.

Difference from release 1.0
===========================

Release 1.0 (ID 0x4750_4101) has no ERROR bit: IRQ_EN and IRQ_STATUS hold bits 1:0 only, bit 2 of
both reads 0 and ignores writes, and ``irq`` is \|(IRQ_STATUS & IRQ_EN) over DONE and ABORT. Its
software learns of an AXI error response only by reading STATUS.AXI_ERROR after the DONE interrupt.
Everything else in this document holds for both releases. Release 1.1 is built as a change on the
signed-off layout of release 1.0, so its pins, outline, clocks, budgets and pass-through are those of
release 1.0.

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
