LP 1: the plan of release 3.0, the low-power respin
===================================================

Release 3.0 is the next full-mask layout of the 1.2 GHz grade. It carries release 2.2's function in
RTL (LOCK at 0x01C) with REVISION 0x04, and gates the clocks of idle memories and idle register
groups, so that the workload's power falls from 207.2 mW to the specification's ceiling of 140 mW or
below. The outline, pins, pin order, register map, clock and every block's cycles stay release
2.2's. This record was written before the first judged run. Release 2.2's figures come from its
sign-off output in the full run of ``ee76857`` (``runs/eco2-2.rst``), tabulated by
``make lp-power-plan`` (``scripts/power_plan.py``). The duties come from ``make eco2-duty``, a
monitor beside the locked bench over the whole workload test on release 2.2's RTL. The expected
timing figures come from two scratch layouts of release 3.0 built with the stages as committed in
``851c0a8`` (trial 1, memory gates and the bank output stations gated) and with the stream unit's
gate added (trial 2); neither was signed off in full, and trial 1's sign-off timing alone was run.

Where release 2.2's power goes
------------------------------

.. table:: Release 2.2's power by kind at TT over the workload (sign-off figures, mW)

   ==============================  =======
   Kind                            2.2
   ==============================  =======
   ``power_mw``                    207.213
   macros                          155.684
   of them the full-load figures    68.600
   clock network                    12.002
   sequential                       26.620
   combinational                    12.907
   leakage                           2.652
   ``workload_energy_nj``          33461.4
   ==============================  =======

.. table:: Release 2.2's power by instance class (per-instance table, mW)

   ==============================  ======  ========
   Class                           Cells   Total
   ==============================  ======  ========
   row buffers (8)                      8    52.787
   strip banks (8)                      8    27.561
   twiddle tables (2)                   2     6.736
   registers                        16990    26.551
   clock-tree buffers                 848    11.984
   hold and timing-repair buffers   26110     6.882
   other combinational logic        44229     5.945
   spare cells                        858     0.071
   clock gates                         10     0.018
   ==============================  ======  ========

The macro rows leave out the locked full-load figures (5.7 mW a bank, 2.3 mW every other macro).
By unit the strip memory holds 40.0 mW and the stream unit 56.8 mW of the table's registers,
gates and macros. Of each macro's 3.2 to 6.5 mW, all but a few microwatts is the Liberty's clock
energy, which it charges on every edge of a clock pin, with its enable set or not: 1.345 pJ an
edge, 3.23 mW a pin at 1.2 GHz.

Duty and expected saving
------------------------

.. table:: Memory clock pins: share of edges with the enable set in the workload, and the saving of a gate

   ===================  ====  ===========  ============  =========
   Pins                 Pins  2.2 mW       Enabled (%)   Saving mW
   ===================  ====  ===========  ============  =========
   strip banks, clk        8       25.872         12.28     22.695
   row buffers, wclk       8       25.837          9.11     23.483
   row buffers, rclk       8       25.837          8.45     23.654
   forward table, clk      1        3.229         50.74      1.591
   inverse table, clk      1        3.229         25.39      2.410
   all                    26                                73.832
   ===================  ====  ===========  ============  =========

The row buffers' internal power is split evenly between their two clock pins, since both charge
the same energy an edge. The saving is each pin's internal power times its share of idle edges.
It leaves out the gates' own power (about 5 uW each, going by the lanes' gates) and the
tree buffers that hang them.

Each register group below was considered. Its saving is its registers' dynamic power, plus a
share of the leaf buffers that clock them, times its share of idle edges. A group is gated where
it saves at least 0.5 mW and no rule below keeps it free.

.. table:: Register groups considered

   =========================  =========  ===============================  ========  =========  =====  ========================================================
   Group                      Registers  Enable                           Duty (%)  Saving mW  Gated  Reason
   =========================  =========  ===============================  ========  =========  =====  ========================================================
   ``bank_out_q`` (8)         1472       read of its bank on the edge     6.21      3.347      yes    launch is the gated SRAM (hold +150 ps), capture free
                                         before (new ``bank_rd_q``)
   ``st_req_wdata``           368        drain request ``dm_valid_q``     3.17      0.731      yes    loads from the row buffers' output; not a station hop
   ``bank_wdata_q`` (8)       1472       write of its bank                6.07      3.184      no     station hop from ``xbar_wr_data_q``, which is free (LP-4)
   ``xbar_wr_data_q`` (8)     1472       write hit of its bank            6.07      3.112      no     station hop from the lanes and stream, behind other gates
   ``xbar_in_q`` (8)          1472       read data one cycle on           6.21      3.460      no     capture of the 17.6 ps hold class (LP-4)
   ``xbar_out_q`` (4)         736        read tag at the crossbar         12.41     1.478      no     capture of a station hop, launch free (LP-4)
   ``stream_rd_q`` (2)        368        stream read arriving             3.17      0.777      no     capture of the hop from ``xbar_out_q`` (LP-4)
   ``wbeat_q``                578        own load enable                  100.0     0          no     loads on every edge, and ``axi_wready`` reaches it (LP-3)
   ``head_data_q``            256        own load enable                  \-        \-         no     AXI port register (LP-3)
   ``rdata_q``                256        every edge                       \-        \-         no     AXI port register (LP-3)
   pass-through stages        530        every edge                       100.0     0          no     port registers (LP-3)
   lane registers             2,900      lane gate open                   99.71     0          no     load every cycle
   =========================  =========  ===============================  ========  =========  =====  ========================================================

The bank output stations hold their word between reads, and the crossbar selects a bank's station
only in the cycle of its read tag, so the held word is never read; the tag-matched bank latency
check and the bench show it. The stream unit's write words already held between drain requests (a
load enable), so their gate changes no value.

The tree plan for the gates (LP-1)
----------------------------------

The tree stage (``flow/cts.tcl``) takes every macro clock pin off the clock net before the tree is
built, and hangs it afterwards beside its nearest ungated leaf, on a copy of that leaf's buffer. A
gated pin is reached through its gate, so the stage now takes the gate's clock input off the net
instead, and moves the gate beside the macro's clock pin, where the macro's enable register stands.
After the tree is built, each gate is first hung like an ungated pin, and the stage times how late
its macro pin lands against the leaf's registers at SS. The gate adds its own delay behind the copy
(73 to 92 ps at SS in the trials). The stage then walks up the tree from the leaf, stage by stage,
and taps the gate on a copy of the stage whose skipped delay best matches that lateness, placed
beside that stage's driver. In trial 2 every gate was tapped three or four stages up, with 0 to
17.6 ps left late at SS.

.. table:: Expected arrival of each macro clock pin against its stations (trial 1, finished layout, wires estimated from placement; pin less the mean of the registers that launch into or capture from the macro, ps)

   ========================  ============  ============
   Macro pins                SS            FF
   ========================  ============  ============
   row buffers (16)          -15.4, +12.4  -29.4, +1.0
   strip banks (8)           -8.2, +54.1   -18.0, +38.6
   twiddle tables (2)        +0.2, +4.5    -10.2, -7.2
   ========================  ============  ============

A pin that lands early costs setup at the SRAM's inputs, which have over 400 ps; a late one costs
hold there. Bank 4 lands latest (its stations include the bank's own output station, whose gated
branch is early). Hold repair mends what the tap leaves, and the hold buffers at the macro pins are
counted against release 2.2's.

Hold at FF of every station hop (LP-4)
--------------------------------------

.. table:: Worst hold at FF into each read station with the chosen groups gated (trial 1, routed, ps), against release 2.2

   ==================  ===========  ============
   Station             2.2          Trial 1
   ==================  ===========  ============
   ``bank_addr_q``     41.3-106.4   38.9-88.1
   SRAM edge           24.3-29.5    26.2-40.2
   ``bank_out_q``      174.9-206.1  151.4-187.7
   ``xbar_in_q``       17.6-19.6    22.0-26.0
   ``xbar_out_q``      25.2-45.7    24.2-30.8
   ``operand_q``       19.1         17.6
   ==================  ===========  ============

The gated output stations' branches landed within 16 ps of the ungated registers' mean at FF in
trial 1's global route (from 146.1 to 177.5 ps against 162.6 ps). An early branch shortens hold
into ``xbar_in_q``, which stays free; it kept at least 22.0 ps.

The AXI ready repair (G-6)
--------------------------

Release 2.1's hold repair put two buffers (55 ps) on the shared ready net, which took the AXI ready
class from +28.8 ps to +4.9 ps. The repair buffers the first net of a hold path that has setup room.
In release 3.0 the hold passes of the tree, global-route and ECO stages first give each endpoint of
the three ready inputs' cones that misses hold by the repair margin a buffer of its own, in front
of its pin (``flow/hold_branches.tcl``), and then keep every net of those cones that reaches more
than one register from the repair pass. Trial 1, whose tree stage ran before the change, had a
hold buffer on the branch in front of ``wbeat_q[238]`` alone, and its sign-off timing gave the
class +26.5 ps at SS. Trial 2's flow figure, +17.0 ps, still had a buffer behind a shared AND2,
because the cone's rule then left free any net that a register reads directly; the rule above
closes that gap.

Expected power
--------------

.. table:: Expected power of release 3.0 at TT over the workload (mW)

   ===============================  =======
   Item                             mW
   ===============================  =======
   release 2.2                      207.2
   memory gates                     -73.8
   bank output stations             -3.3
   stream write words               -0.7
   expected                         129.3
   ceiling                          140
   ===============================  =======

The estimate leaves out the gates, the tree copies that hang them and the hold buffers that the
new tree may need, about 1 mW together, so about 10 mW of the ceiling is left. The memory models
charge their full clock energy on an idle edge, so the silicon saving from the memory gates will
be smaller than the analysis shows.

Goals of the judged runs
------------------------

- Every target of the grade: 833 ps at SS with OCV and hold at FF in both modes, the classes, the
  port budgets, SLVT at most 35%, 3% static drop, M1 to M7 for signals, the six-cycle bank
  latency and two pass-through stages; sign-off PASS for ``gdynia_pa_lp``.
- The AXI ready class at least +20 ps at SS, with hold met; the gating class met.
- ``power_mw`` at most 140 mW, and the first block in exactly 49,023 cycles.
- Hold at the SRAM edge at FF no worse than release 2.2's, and the hold buffers at the macro pins
  counted against release 2.2's.
- The spare field to release 2.1's sizing rule, and the revision check reading 0x04.
