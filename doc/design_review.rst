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
     - sign-off ``ir`` and ``power`` in runs/signoff-3.rst and runs/release-1.rst (release 1.0 at commit ``1f161d9``: 180.6 mW on ``test=workload`` at TT, drop 1.17% on VDD and 0.98% on VSS against 3%)
   * - DR-9
     - medium
     - The size check's ceiling is 104,000 cells, twice the planned 52,000, so up to 156,000 would pass.
     - None. The key is the size check's ceiling, because synthesis settings alone move the count by half. The project's own cell report holds the design to 52,000.
     - cell report at each synthesis, runs/synthesis-1.rst
   * - DR-10
     - low
     - The outer columns' traffic was planned on M5 to M7 over the inner column, but M5 and M7 run north-south.
     - Corrected: M6 over the banks, M2 and M4 through the gap, about 1,310 wires against about 2,800 tracks.
     - layout picture of the first placement (runs/placement-1.rst); global route with 0 overflow at an allowance of 0 in runs/layout-3.rst, and sign-off ``routing`` with 0 violations, 0 opens and 0 shorts in runs/signoff-3.rst and runs/release-1.rst. No congestion map was recorded.
   * - DR-11
     - low
     - With ``scan_mode`` held at 1, the timer passes no clock edge through the gates, so shift hold on gated registers would go unrepaired.
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free. Only sign-off's ``shift`` mode sets them.
     - sign-off ``slack`` in ``shift`` at FF in runs/signoff-3.rst and runs/release-1.rst (hold +13.6 ps, output hold +41.1 ps, with ``scan_en`` and ``scan_mode`` at 1)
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

Review of the first full layout
===============================

The first full sign-off run (commit ``699819e``) was reviewed from what it left in the repository. Each
finding is fixed in the layout or the RTL, and covered by the run named.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Finding
     - Fix
     - Covered by
   * - R-1
     - high
     - The router left 349 markers and 129 shorts, and LVS 80 shorts, over and between the south row buffers, and up to six M2 gcell edges overflowed under row buffer 3, held by an overflow allowance of 6. The AXI pins and the row buffers shared one stretch of the south edge, so the pins stood about 0.1 um apart between the buffers, and each facing pair put about 400 pins into one 10 um channel.
     - The row buffers stand 10.8 um above the core's edge, in one row with a channel on each buffer's pin face, and the AXI pins spread over the whole central stretch beneath them (floorplan section "Row buffers and the AXI band"). The overflow allowance is 0.
     - Global route with 0 overflowed gcells at an allowance of 0; sign-off ``routing`` (0 violations, 0 shorts, 0 opens), ``lvs`` (0 shorts, 0 opens) and ``drc`` (0 markers) in ``runs/layout-3.rst`` and the full run
   * - R-2
     - high
     - The stacks from the M5 straps to the 1.6 um M8 straps broke M6.W.2 (301 markers) and V7.M7.EN.1 (100), and the static drop was 3.47% on VDD and 3.10% on VSS, worst at the row buffers.
     - Straps on M5 to M9, each layer joined only to the next, M8 and M9 at 10.8 um pitch, and the row buffers' own M5, M6 and M7 straps (power grid section, with the expected drop by macro class).
     - Sign-off ``drc``, ``grid`` and ``ir`` in one run: 0 markers, VDD 1.26% and VSS 0.99% (``runs/layout-3.rst``)
   * - R-3
     - medium
     - In ``gpa_lane`` the eighth y staging word was read but never written, and a word selection left an index past a bound; equivalence treated both as open values.
     - Seven y words, and word selection by constant index (an RTL change after freeze, listed in the specification's freeze section).
     - ``runs/rtl-change-1.rst``: bench, coverage and mutants pass, and equivalence passes with no don't-care values
   * - R-4
     - medium
     - The shift constraints timed the ``axi_*`` ports with the pass-through's 425 ps, while the NoC port's budget is 380 ps.
     - Each interface has its own budget in shift as in functional mode.
     - Sign-off ``sdc``, ``constrained`` and ``slack`` in shift mode in the full run
   * - R-5
     - medium
     - The view build extracted with connection faults allowed, so an open or a short would not stop it.
     - The view build extracts without that allowance.
     - ``make views`` in the full run
   * - R-6
     - medium
     - The routed picture was covered by the M8 and M9 mesh and showed nothing of the floorplan, and the README showed the placement picture.
     - ``make layout-picture`` draws the finished layout's signal wiring on M2 to M7 without the cells and the top mesh, with each macro outlined and named, and the README opens with it.
     - ``doc/layout.png`` from the full run

Review of the changed floorplan
===============================

The row-buffer arrangement and the new power grid were reviewed before their full run, from the
requirements, the changed floorplan section and the placed layout, by working concrete cases: pin counts
and spacing on each edge, free tracks over and beside the row buffers and in the AXI band, the
six-cycle read path and the AXI port budget. The review found no shortage of tracks and no port path
out of budget, and reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Finding
     - Fix or reason
     - Covered by
   * - RB-1
     - low
     - 57 AXI pins and 11 north pins stand on M5 or M7 tracks that a supply strap closes 2 to 3.3 um inside the die edge, so their wires change layer in the core margin.
     - Kept: the router joins each of them with a via in the margin. Noted for the NoC in the integration notes.
     - Sign-off ``routing`` and ``lvs`` (0 opens)
   * - RB-2
     - low
     - The new floorplan section's pin span and buffer places did not match the build, and the pin placer had packed the 256 ``axi_rdata`` pins into 22 um.
     - The AXI pins are placed at least 0.56 um apart, which fills the central stretch (x 93.76 to 285.56 um), and the section gives the placed figures. The NoC's pin order is read from each build's DEF (``make pin-tables``).
     - The floorplan stage's log; ``doc/pins`` tables
   * - RB-3
     - low
     - The power grid section named only the M5 straps and the top mesh, and a script comment said that no via stack spans more than one cut layer, while the rails reach M5 through stacks.
     - The power grid section describes every strap layer and the row buffers' own straps, and the comment says that no stack joins two strap layers across a third.
     - The specification's power grid section
   * - RB-4
     - low
     - The read-path stations are not placed beside the banks as the stations table said; the placer places them, and the longest hops were cycle 2 to 3 (253 um) and 4 to 5 (252 um).
     - The table now gives the intended place as guidance and the placed hop lengths; each station's routed slack is what shows the path met.
     - ``make check-bank-latency`` (every station at SS and FF in routed timing)
   * - RB-5
     - low
     - The specification said that every AXI input is taken into a flop, but the three ready inputs steer issue logic up to about ten cells deep in the cycle in which they arrive.
     - The specification and the interface description say so; the paths stay inside the 563 ps left by the port budget.
     - Sign-off ``slack`` on the AXI inputs

Review of the grade's plan
==========================

The plan's section on the 1.2 GHz grade (release 2.0) and release 1.1's results were reviewed before
the grade was built; findings SG-1 to SG-5 are the review's, with their fixes. Findings G-1 and G-2 are
from the review of release 1.1 and are taken up with the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Finding
     - Fix or reason
     - Covered by
   * - SG-1
     - high
     - The plan named the strip stations as the new closure class. Release 1.1's bank latency note gives them over 380 ps of setup slack and only 16.6 to 18.7 ps of hold at FF. At 833 ps the failing classes are the multipliers, ``scan_en`` in func mode, the AXI ready inputs and the pass-through output hop.
     - The plan takes the class table; SLVT goes to the multiplier cones, the scan-enable tree and the ready cones, and the stations stay LVT for their hold.
     - The class table of every stage (``scripts/report_classes.tcl``) at the first placement (``runs/grade-1.rst``) and every judged run after (``runs/grade-2.rst`` to ``runs/grade-5.rst``)
   * - SG-2
     - high
     - The plan's RTL lever added a multiplier stage that the static schedule would absorb, but the factor generator's six recurrences through the five-stage multiplier and the lanes' write phases leave no spare cycle.
     - The RTL lever comes last, and rebalances the five stages first. It was not needed: the first three levers closed every class, so the grade's RTL is release 1.1's.
     - The locked bench, coverage, mutants (drawn on the grade's RTL), gate-level runs on both netlists and equivalence of the hand-off netlist in the grade's full run (``runs/grade-5.rst``); no ``runs/rtl-change`` record, since no RTL changed
   * - SG-3
     - medium
     - A grade SDC that differed only in the period would keep the 943 ps crossing and reset bounds and the 190 ps functional scan budget.
     - One SDC source per mode with the core period in one variable and the crossing and reset bounds and the scan budgets derived from it (``constraints/gdynia_pa_1200_func.sdc``, ``_shift.sdc``).
     - Sign-off ``sdc`` and ``exceptions`` on the grade (``runs/grade-5.rst``)
   * - SG-4
     - medium
     - The draft limits held the port budgets in ``func`` only.
     - The grade's locked limits give the four port budgets in both modes; the scan ports keep the specification's rule.
     - Sign-off ``slack`` and ``constrained`` in ``shift`` on the grade (``runs/grade-5.rst``)
   * - SG-5
     - low
     - The locked open-items list has the one row ``*``.
     - Kept; the project lists only what it must, each with its reason, in ``tb/pending``.
     - ``signoff lock`` in CI (steps ``function`` and ``grade`` of ``make ci``)
   * - G-1
     - low
     - Release 1.1's goal on rerouted nets was raised after the first judged run missed it.
     - The grade's goals are the locked limits' (``bench_block4k_cycles``, ``die_area_um2``), set before any run; the project added none of its own, so none was set after a run.
     - Sign-off ``goals`` on the grade (``runs/grade-5.rst``)
   * - G-2
     - low
     - The TT and shift timing models were never compared with flat timing.
     - ``make check-views`` compares all four models, SS, TT, FF and shift at SS, with flat timing on every release.
     - ``make check-views`` in each full run (release 1.1's views: TT within 0.49 ps, shift within 0.54 ps; the grade's in ``runs/grade-5.rst``)

ECO readiness (release 2.1)
===========================

The plan's ECO readiness of the grade was reviewed across ordinary operation, limits and mode
changes and the budgets, with release 2.2's change (the sticky LOCK of the output base) as the load
on the spare field. G-3 to G-5 come from the review of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Finding
     - Fix or reason
     - Covered by
   * - ER-1
     - high
     - Only grid clusters inside the fabric clock's register region (44 x 42 um) were to get ``hclk`` flops, and a grid with the 30 um reach puts 0 to 2 points there; with fewer than two, a change of release 1.1's size has no ``hclk`` flops to take, and release 2.2's LOCK would need a new cell.
     - Three fixed clusters in the region, each with two ``hclk`` flops; the sizing rule asks for at least four ``hclk`` flops within 60 um of the register file.
     - The field's own check (``make spares-check-spares``: counts by domain, ``hclk`` flops within 60 um of the register file), seen to fail on a copy of the layout without the fixed clusters (``runs/spares-3.rst``), and in the full run (``runs/spares-5.rst``); release 2.2 took LOCK from a fixed cluster's flop with ``base_layers`` kept (``runs/eco2-2.rst``)
   * - ER-2
     - medium
     - Spare flops left off the chains fail the placed-design check and the scan shift simulation, which count every scan flop; stitched with the scan enable tied low, each chain would shift constants from its spare onward.
     - Spare flops are stitched into their clock's chains with their scan enable on the ``scan_en`` tree and their data input tied low.
     - ``make check-floorplan`` (every scan flop on a chain), ``make check-scan-shift`` on all eight chains and the field's own check (each spare flop on its domain's tree, on ``scan_en`` and on its chain) on release 2.1 (``runs/spares-3.rst``, ``runs/spares-5.rst``); on release 2.2 with LOCK on chain 7 (``runs/eco2-2.rst``)
   * - ER-3
     - medium
     - A LOCK set by CTRL bit 1 is refused while BUSY, in CORE_RESET or with an illegal configuration, which holds after ``hresetn``, so boot code could not set it.
     - LOCK is a register of its own at the unmapped offset 0x01C, accepted in every state; an OUT_LO or OUT_HI write that meets the LOCK write's data phase is judged on the new LOCK.
     - Release 2.2's testbench (``eco/eco2/tb.patch``: LOCK set while BUSY and in CORE_RESET, the OUT write in the next transfer, ``hresetn`` clearing LOCK) on RTL and on the netlists in sign-off (``runs/eco2-2.rst``)
   * - ER-4
     - low
     - The cluster mix named a 2:1 mux, which the kit's 7.5-track library does not have.
     - AO22 with the cluster's inverter on the select; release 1.1's gate kinds are mapped onto the kinds that exist.
     - The mapping table in ``runs/spares-1.rst`` (63 spare gates for the 39 of release 1.1)
   * - G-3
     - low
     - The finished grade's worst path (``u_link.cycle_count``, about +20 ps after its ECO stage) is in none of the class rows, so the class table did not show what binds.
     - Every stage's class table has a row for the worst setup path outside the classes, by name.
     - ``scripts/report_classes.tcl`` in every stage; the tables of ``runs/spares-2.rst`` to ``runs/spares-5.rst``
   * - G-4
     - low
     - The grade's plan record was written after its lever runs, and their settings were not committed one by one.
     - This job's plan (``runs/spares-1.rst``) was committed with its settings before the first run; each later run's settings were committed before its record.
     - The history of ``flow/spares_2.1.tcl`` and ``runs/spares-*.rst``
   * - G-5
     - low
     - In ``func`` mode the ``hclk``-referenced arrival of ``scan_en`` is judged at the ``clk`` registers under the one-period crossing bound, and that cross term, not the ``clk`` budget, needed the SLVT tree.
     - No constraint changes in release 2.1. The specification says what the cross term stands for, and the README keeps it among the weaknesses.
     - The specification's section "Speed grade 1.2 GHz (release 2.0)"; the ``scan_en`` class row of every judged run of release 2.1

The metal-only change (release 2.2)
===================================

The plan's metal-only change was reviewed against the requirements, the register file's RTL, the
interface document and the spare field's settings, across ordinary operation, limits, mode changes
and the budgets. The address-phase decision on the forwarded LOCK, the two-cycle ERROR, wrong sizes,
BUSY and CORE_RESET were found sound, with about 0.93 ns of ``hclk`` budget and 48 gates and 6 flops
in the fixed clusters against the change's needs. G-6 comes from the review of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Finding
     - Fix or reason
     - Covered by
   * - MR-1
     - medium
     - Scan shift loads LOCK without ``hresetn``: with LOCK set, 340 ``hclk`` cycles of shift with ``scan_in[7]`` low clear it, and an OUT_LO write is then stored. Every register of the file is loaded the same way, and a shifted ``data_write`` commits a write.
     - LOCK stays on chain 7 like every register of the file. The specification's section "After test" states that after ``scan_mode`` every ``hclk`` register, LOCK included, holds shifted data until ``hresetn`` has been low, with the reset lengths needed; the bench shows it.
     - Release 2.2's bench: the LOCK run's scan case (LOCK set, 400 cycles of shift, both resets at the minimum length, then the reset values and an OUT write), on RTL and on the final netlist in sign-off (``runs/eco2-2.rst``)
   * - MR-2
     - medium
     - The bench still treated 0x01C as unmapped and the ID as 0x4750_4102: its random writes there expect ERROR, and with bit 0 set such a write sets LOCK, after which every OUT write of the run gets ERROR.
     - ``eco/eco2/tb.patch``: ID 0x4750_4103, 0x01C off the unmapped list (0x07C takes its place) and off the random writes, and the LOCK cases; the interface document's register map, responses and meeting cases gain LOCK.
     - Release 2.2's bench in sign-off (``runs/eco2-2.rst``); the LOCK cases fail on release 2.1's RTL (``runs/rtl-change-3.rst``)
   * - MR-3
     - low
     - The spares and the revision pair are dont_touch, which stops a reconnection (ODB-0370).
     - The cells stage clears dont_touch on each cell and net of its moves and sets it again after (dont_touch is not in the DEF, so the frozen check is unaffected).
     - The cells stage's run (``eco/eco2/cells.tcl``, ``runs/eco2-2.rst``) and the field's check, which finds every used gate dont_touch
   * - G-6
     - low
     - Hold repair put two buffers (55 ps) on the shared AXI ready net, which took the AXI ready class from +28.8 ps to +4.9 ps.
     - A metal-only change cannot remove them, and release 2.2 leaves them. The integration notes say that the next re-layout should mend hold on the capturing branch alone; the README keeps the finding among the weaknesses.
     - Release 2.2's class table (AXI ready class unchanged, ``runs/eco2-2.rst``)


The low-power respin (release 3.0)
==================================

The plan's low-power respin was reviewed against the requirements, the plan's sections before it,
the tree stage, the strip memory, the factor generator, the AXI ports, release 2.2's bank latency
note, the memory models and the kit's Liberty for the clock gate and the memories. The power
estimate (26 pins at 3.23 mW, about 74 mW saved, about 133 mW left against the 140 mW ceiling) was
recomputed and found sound. G-7 to G-9 come from the review of release 2.2, and G-6 from that of
release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Finding
     - Fix or reason
     - Covered by
   * - LP-1
     - high
     - The tree stage stops on a macro clock pin reached through anything but buffers, and a gate hung as a plain sink puts the SRAM edge one gate delay (about 37 ps at FF) after its stations, against 24 to 30 ps of hold at the SRAM edge in release 2.2. Sign-off's clocks check leaves out macros and clock gates.
     - The tree stage hangs each memory gate by its clock input, moves it beside its macro's pin and taps it as many stages up the tree as its own delay stands for; the memory gates are ICGx8DC, whose edge into the 25 fF pin meets the 60 ps limit. The insertion report gives every macro pin against its stations and counts the hold cells at the macro inputs.
     - The tree stage's run with all 26 gates, the bank latency note's hold at the SRAM edge at FF and the insertion report's hold-cell count, each against release 2.2's (``runs/lp-4.rst``)
   * - LP-2
     - medium
     - Forcing ``scan_mode`` opens the factor generators' gates too and breaks the twiddle unit, the strip assertion on ``bank_out_q`` holds by construction once the read tag is the gate's enable, and the bank latency bench finds arrivals by a change of word, which held stations hide.
     - The memory gates have a wrapper of their own, ``gpa_memgate``, and ``make lp-open-workload`` runs the whole workload test with an always-open model of it; the bank latency benches match each arrival on the strip's read tag.
     - ``make lp-open-workload`` (passes), ``make lp-open-plants`` (a late row-buffer read and a late table read fail it and pass with the real gates), ``make lp-latency-faults`` (a held stream station passes the word match and fails the tag match); all in CI step ``lp``
   * - LP-3
     - medium
     - The stream unit's beat registers are AXI port registers, so behind a gate they would arrive a gate delay late while the clocks check holds port registers near the mean arrival.
     - No register on a port path is gated: the AXI port registers, the write queue's head, the pass-through stages and every register that a port reaches keep the ungated clock.
     - Sign-off ``clocks`` and the port classes in ``slack``; the insertion report's port-register rows at SS, TT and FF, which fail on any port register behind a gate (``runs/lp-4.rst``)
   * - LP-4
     - medium
     - A gate that delays a capture station against its launch station lands on the 17.6 to 19.6 ps hold class into ``xbar_in_q`` and ``operand_q``.
     - Only the bank output stations (whose launch is the gated SRAM, with over 150 ps of hold) and the stream unit's write words are gated; ``xbar_in_q``, ``xbar_out_q`` and the write and stream stations stay ungated.
     - The bank latency note's hold table at FF, station by station against release 2.2 (``doc/bank_latency_3.0.rst``, ``runs/lp-4.rst``)
   * - G-6
     - low
     - Hold repair put two buffers (55 ps) on the shared AXI ready net, which took the AXI ready class from +28.8 ps to +4.9 ps.
     - Closed in release 3.0: the ready cones' hold is mended in the ECO stage on the extracted wires, each miss on its own branch, with the cones' shared nets kept from the repair, and the ECO stage repairs setup to 25 ps (three attempts, ``runs/lp-3.rst``).
     - Release 3.0's class table and sign-off ``slack`` (``runs/lp-4.rst``)
   * - G-7
     - low
     - M5 and V4 changed in release 2.2 because the routing stage reroutes each touched net whole; keeping a touched net's wiring and routing only its new branch would have held both (six masks instead of eight).
     - Not exercised by a full-mask layout. The integration notes make it the first step of the next metal-only change on release 3.0.
     - The integration notes' section on release 3.0's next change
   * - G-8
     - low
     - The views comparison's tolerance for held port arcs (2 ps) was set after the scratch trial had moved two pass-through arcs by 1.6 ps.
     - The specification states the tolerance for the next metal-only change, with its reason (coupling to the new wires), before that change is made.
     - The specification's section "The low-power respin (release 3.0)"
   * - G-9
     - medium
     - Release 2.2's ``make signoff`` did not run to its end, because the disk filled, and releases 2.1 and 2.2 were signed off by their own targets.
     - ``make signoff`` checks the free space first (60 GB), fails with a message when there is too little, and writes the space that it took. The full run of ``69f7887`` ran to its end in one piece; release 3.0's misses in it were mended afterwards and signed off by ``make signoff-3.0``. The full run of the mended commit ``5e638b1``, release 3.0's release commit, ran to its end in one piece with ``SIGNOFF PASS`` for all six releases and every own check, and wrote the space that it took. Closed.
     - ``runs/lp-2.rst`` (the run and its space), ``runs/lp-4.rst``, ``runs/lp-5.rst`` (the full run of the release commit and its space); the check seen to fail on a folder with too little space

The four-lane derivative (release 4.0)
======================================

The plan's four-lane derivative was reviewed against the requirements, the whole plan, the
specification's throughput, hazard and floorplan sections, the trial synthesis and first placement
at four lanes, release 3.0's plan, sign-off and full-run records, and the floorplan script and
settings. The first block at about 25,400 cycles, distinct banks for the four lanes on every edge,
the bench's independence of the lane count, the SLVT share near 21% and two sign-offs in memory at
once were found sound. G-10 to G-14 come from the review of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Finding
     - Fix or reason
     - Covered by
   * - L4-1
     - high
     - The central region, not the core, takes the four-lane growth: about 27,600 um2 of room, 46% filled by release 3.0 and about 65% expected, with the crossbar's ends growing from 4 to 6 there; the floorplan check would report 52% from the stand-in cell area rather than the derivative's own 56%.
     - A trial floorplan, placement and global route of the four-lane netlist in release 3.0's floorplan came first. It routed with 4 gcells of overflow outside the central region and pushed 1,845 um2 of lanes and factor generators into the outer channels, so the channels were narrowed from 25 to 15 um (3,697 um2 more central room) and the row buffers raised one grid step; the fallback outline was not needed. The floorplan check reports the netlist's own starting utilization (55.9%) beside the frozen outline's.
     - ``runs/lanes4-1.rst`` (trial: central density, overflow by layer, congestion map, cells in the channels; the chosen floorplan with 0 overflow), the floorplan check of the full run (``runs/lanes4-2.rst``)
   * - L4-2
     - medium
     - Goals of 207.2 mW and 20,673 nJ would pass a derivative that had lost most of release 3.0's gating.
     - The goals come from the estimate by kind: ``power_mw`` at most 180 and ``workload_energy_nj`` at most 15,000. The plan record redoes the estimate from release 3.0's per-instance table (158.1 mW and 12,967 nJ at 82 us) and the layout is measured against it kind by kind.
     - Sign-off ``goals`` and ``make lanes4-power-estimate`` on the full run's sign-off output (``runs/lanes4-2.rst``)
   * - L4-3
     - medium
     - The fallback outline grown by the requirements' rule would move every pin and break the pass-through's tracks.
     - The fallback grows the die east and north only and keeps every pin's place on the edges that stay; it was not needed, since the derivative routed in release 3.0's outline.
     - Not exercised: the pin tables and the frozen check against release 3.0's (``runs/lanes4-2.rst``)
   * - G-10
     - medium
     - Release 3.0's full run took 5 h 39 min, twice the run before it, with the cause not looked into; at that pace seven levels cannot finish in a working session.
     - The logs show no overlap with other runs and the same work per check, with the simulations' CPU time at 0.62 to 0.88 of their wall time and 22% of the CPUs' busy time lost to the host (steal) since boot; about 1.3 to 1.6 of the factor of 2.2 is explained. ``make signoff`` now runs seven levels as make jobs on two lines under ``make -j 2``, with no polling, and prints each job's times, the space taken and the steal over the run. Release 4.0's sign-off runs with no other sign-off beside it, since beside release 3.0's it ran the machine out of memory.
     - ``runs/lanes4-1.rst`` (cause, stage times, schedule); the full run of seven levels on ``f24f5a5`` in 4 h 30 min with 9% steal and 49.2 GB (``runs/lanes4-2.rst``); the full run of ``475681a``, in which the kernel ended release 4.0's sign-off for want of memory and the other six levels passed in 230 min, release 4.0 passing when run again alone (``runs/lanes4-4.rst``); the full run of the changed schedule on ``522b00f``, all seven levels passing in 237 min with 0% steal and 49.2 GB, release 4.0's sign-off alone and the peak used memory 44.0 GB (``runs/lanes4-5.rst``)
   * - G-11
     - low
     - The tree stage chose each memory gate's tap against the leaf's registers, and the row-buffer pins landed up to 89.5 ps before their stations at SS.
     - Release 4.0 measures each gated pin against its macro's own stations (``cts_gate_tap_reference stations``); release 3.0 keeps its setting, so its layout is unchanged.
     - The tree stage's log (each pin within 0.3 to 18.3 ps of its stations, ``runs/lanes4-1.rst``) and the insertion report of release 4.0 (``runs/lanes4-2.rst``)
   * - G-12
     - medium
     - About 28% of the placed instances are hold or repair buffers, with no record by cause.
     - ``make lp-buffers-by-cause`` and ``make lanes4-buffers-by-cause`` class them by cause: 27,718 in release 3.0, 11,399 of them on scan hops between leaves. Release 4.0 changes the macro inputs' cause (G-11) and leaves the scan hops, whose reordering after the tree is computed at about 6,000 cells and not tried.
     - ``runs/lanes4-1.rst`` (release 3.0), ``runs/lanes4-2.rst`` (release 4.0: 39,869 of 129,091, 18,617 on scan hops, 5,225 at the macro inputs)
   * - G-13
     - low
     - ``rtl/gpa_memgate.sv`` opens with a nine-line summary where the team's files open with a short title.
     - Release 3.0's file stays as released, since it is part of release 3.0's RTL patch. The new files of release 4.0 open with a title alone.
     - The files that release 4.0 adds
   * - G-14
     - low
     - Mutant survivor 18's power is computed, not run, and no check was shown to catch it.
     - ``make lp-duty-mutant`` runs the duty check on release 3.0's sources with and without the mutant (row buffer 6's read gate enable tied high): it passes on the sources and fails on the mutant at that pin alone, with the bench passing on both.
     - ``make lp-duty-mutant`` (``runs/lanes4-2.rst``)
