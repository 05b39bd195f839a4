=======================
Gdynia-PA design review
=======================

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it.
Each row gives the failing case as found, its severity, the fix now in the specification (or the reason
for none), and the test or run that covers it. Testbench runs are named ``test=NAME``, and every one
named here passes on the RTL at LANES = 2.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-1
     - high
     - After a finished block the done toggle is 1 on both sides. ``rst_n`` alone clears it and the fabric raises ``irq`` for a block that never ran. A core reset alone also reruns the last start, and ``hresetn`` alone flips the request toggle.
     - Each side's in-reset state is synchronized into the other, and a receiver reloads its last-seen toggle while the other side is in reset and for the synchronizer latency after. START during core reset gets ERROR, and STATUS shows CORE_RESET.
     - ``test=reset_core`` (core reset after a finished block: no ``irq``, no second run, output unchanged), ``test=reset_fabric`` (fabric reset mid-block: no false event), ``test=regs`` (START during core reset gets ERROR)
   * - DR-2
     - high
     - ``rst_n`` falls after 6 of 16 W beats. After release the next block's first 10 beats complete the old burst, and stale R and B responses are taken as new data.
     - ``rst_n`` is the AXI link's reset, so the NoC port is reset with the core. The integration notes require it, and the testbench's memory resets with ``rst_n``.
     - ``test=reset_core`` (reset during a write burst and with reads outstanding, then a full block with checked output)
   * - DR-3
     - medium
     - The pass-through loses the neighbor's beats on every core reset. An AHB address phase right after ``hresetn`` rises is taken while the registers are still in reset, so a write is lost with OKAY.
     - The pass-through stages have no reset. The AHB address phase is captured without reset and its data phase waits until the registers have left reset.
     - the pass-through check of every run, beat by beat through every reset, and ``test=reset_fabric`` (write and read in the first cycle after ``hresetn`` rises)
   * - DR-4
     - medium
     - Two writes one ``hclk`` cycle apart change the held word while the core captures it, so a field is sampled mid-change.
     - Configuration crosses only at START. From START until done, writes to CTRL and the configuration registers get ERROR.
     - ``test=regs`` (writes right after START and while busy get ERROR, the running block is unchanged), ``test=workload`` (the same writes at every block)
   * - DR-5
     - medium
     - With eight-vector strips three lanes take 37,888 cycles at k = 64, five or six lanes sit idle, and P4 gives each lane only one vector, so the two-vector alternation is absent there.
     - LANES is 2 or 4, and the trial synthesis set it to 2 by size (62,004 cells against 84,450 at four lanes, runs/synthesis-1.rst). The bound is 128,000 / LANES, 64,000 cycles at two lanes, and a 4,096-bit block takes 49,078 cycles after reset and about 48,110 later. The specification's goal ``bench_block4k_cycles`` is that two-lane bound, 64,000 cycles. P4 uses a word-driven schedule.
     - ``python3 model/gpa_model.py cycles``, ``test=workload`` (figure ``block4k_cycles``), runs/synthesis-1.rst
   * - DR-6
     - medium
     - With the frame stated at request time, a lane write of word 2 and a stream read of (vector 3, word 0) both reach bank 3 on one edge in P2, while a check on requests passes.
     - The frame is defined at the SRAM edge. Reads issue two cycles ahead and writes three, and the one-access assertion sits on each bank's ``ce_in``.
     - the assertion in every run, the strip memory's unit testbench (random legal schedules for every source and bank, and two double-booked runs that the assertion must stop)
   * - DR-7
     - medium
     - The lanes had no path to the key bits for the P5 XOR, and at k = 1024 a P5 strip fills its half, leaving no room for them.
     - The lanes hand over parities, and the stream unit's packer XORs them with key bytes that it fetches itself.
     - ``test=r_extremes`` (r = 256 and r = n - 256)
   * - DR-8
     - medium
     - The IR check adds the stated macro power to each macro's Liberty power, so it judges about 136 mW against the 60 mW stated.
     - None. The stated figures are a floor at full load. The grid is sized for about 136 mW, and the specification gives both figures.
     - sign-off ``ir`` and ``power`` (not yet run)
   * - DR-9
     - medium
     - The size check's ceiling is 104,000 cells, twice the planned 52,000, so up to 156,000 would pass.
     - None. The key is the size check's ceiling, because synthesis settings alone move the count by half. The project's own cell report holds the design to 52,000.
     - cell report at each synthesis, runs/synthesis-1.rst
   * - DR-10
     - low
     - The outer columns' traffic was planned on M5 to M7 over the inner column, but M5 and M7 run north-south.
     - Corrected: M6 over the banks, M2 and M4 through the gap, about 1,310 wires against about 2,800 tracks.
     - layout picture of the first placement (runs/placement-1.rst), and the congestion map of the first global route (not yet recorded)
   * - DR-11
     - low
     - With ``scan_mode`` held at 1, the timer passes no clock edge through the gates, so shift hold on gated registers would go unrepaired.
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free. Only sign-off's ``shift`` mode sets them.
     - sign-off slack in ``shift`` at the fast corner (not yet run)
   * - DR-12
     - high
     - After a fabric-only reset during a block, the old block's done would be taken as the done of a block that the fabric never started.
     - BUSY stays 1 while the core reports busy, and a done of a block not started since the fabric reset is discarded.
     - ``test=reset_fabric`` (reset mid-block, no DONE and no ``irq`` for it, BUSY until the core is idle, next block correct)
   * - DR-13
     - high
     - A core-only reset during a block would leave BUSY set and the engine unable to take a new START.
     - The fabric sees CORE_RESET, clears BUSY, sets ABORTED and IRQ_STATUS.ABORT, and accepts START once CORE_RESET clears.
     - ``test=reset_core`` (reset mid-block: ABORTED and ``irq``, then a new START completes with checked output)
   * - DR-14
     - high
     - A core-only reset could make the core see the unchanged request toggle as new and repeat the last start.
     - Each receiver reloads its last-seen toggle during its own reset and for the synchronizer latency after it.
     - ``test=reset_core``, ``test=resets_random`` (resets at the minimum length from a random state, in each cycle of a crossing, no second run)
   * - DR-15
     - high
     - A reset changes its side's toggle one edge after its in-reset flag. With equal synchronizers and skew between the two crossing wires, the receiver can see the toggle one cycle before the flag and raise a false done or start.
     - Each sender clears its toggle only after its in-reset level has been up for two ``hclk`` edges (fabric) or three ``clk`` edges (core), more than one receiving period, so the receiver always sees the level first.
     - ``test=resets_random`` (core, fabric and both resets asserted in each ``clk`` cycle of a START and a done crossing)
   * - DR-16
     - medium
     - The plan put the design at about 52,000 cells (9,500 um2). The trial synthesis gave 84,450 cells at four lanes, because the twiddle unit (17,443 cells, a factor generator with two contexts for each lane beside the shared power unit) and the strip memory (23,432 cells, the stations and a crossbar port for each bank and each lane) are larger than planned.
     - LANES is 2, which gives 62,004 cells (19% over the plan) and a die of about 376 x 188 um (estimate). The cycle goal is the two-lane bound (DR-5), and the die is the frozen outline of 380.16 x 190.08 um.
     - runs/synthesis-1.rst, cell report at each synthesis

Checked and found sound: the hash and its exactness in the field, the primitive root and the roots of
every order, the transform order against a direct convolution, the pass layouts and corner turns, the
bank interleave for lockstep lanes, the row buffers' rate and capacity, the twiddle tables' broadcast,
the die rule from the macro and cell areas, the pin counts on each edge, the six-cycle read over 250 um
at the slow corner, the pass-through and AXI budgets, the cycle counts at four lanes, the external
bandwidth of each pass, and scan shift at 200 MHz. The model's self-test repeats the arithmetic checks
(``python3 model/gpa_model.py selftest``).
