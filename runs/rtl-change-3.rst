RTL change 3: the output-base lock
==================================

Release 2.2 adds a lock of the output base to the register file and raises REVISION to 0x03. The
specification's section "The metal-only change (release 2.2)" asks for it on release 2.1's finished
layout, made in metal alone from the spare field, so the RTL change is written as a patch on release
2.1's sources (``eco/eco2/rtl.patch``) and kept as small as the function allows.

Change
------

``gpa_regs`` gains one register and four terms:

- ``lock``, an ``hclk`` register, cleared by the synchronized fabric reset like the file's other
  registers and loaded with ``lock_next`` otherwise. ``rst_n`` does not reach it.
- ``lock_write``: a committed data-phase write to index 7 (offset 0x01C) with HWDATA[0] set.
  ``lock_next`` is ``lock || lock_write``, so a write of 0 changes nothing.
- ``mapped`` no longer excludes index 7, so LOCK is read and written like any register; a wrong
  HSIZE still gets ERROR through ``decide_size_ok``. Index 7 is neither read-only, CTRL nor
  configuration, so a LOCK write is accepted in every state, BUSY and CORE_RESET included.
- ``is_out`` (index 18 or 19) adds ``decide_write && is_out && lock_next`` to ``error``. The error
  decision is made in the address phase from the state after the edge, so an OUT write that meets
  the LOCK write's data phase sees the new LOCK, as the configuration check does.
- The read of index 7 returns ``{31'd0, lock_next}``, and ``ID_REVISION`` becomes 8'h03, which
  ``gpa_revision_cells`` turns into bit 0 on its tie-high cell.

Synthesized cone
----------------

``make eco2-synth`` (release 2.2's RTL at the grade's clock, in ``build/eco2/synth``) gives LOCK's
next state as nine gates, below, as ``eco/eco2/cone.py`` lists them from the netlist. ``_047884_``
is ``lock_next`` with the synchronized reset left out, and it feeds the error term (``_093421_``) and
the read data (``_093420_``); the index-7 and OUT terms of the address phase are folded into the
existing decode gates, which synthesis builds anew.

.. code-block:: text

   cone: next state of u_regs.lock$_SDFF_PP0_
   cone:   AND2x2_ASAP7_75t_L _093615_: A=_028699_ B=_047884_ -> Y=_048080_
   cone:   AO32x1_ASAP7_75t_L _093419_: A1=_047833_ A2=_029815_ A3=ahb_hwdata[0] B1=_032797_ B2=_032797_ -> Y=_047884_
   cone:   INVx1_ASAP7_75t_L _078677_: A=_016924_ -> Y=_032797_
   cone:   from register u_regs.lock$_SDFF_PP0_ (_016924_)
   cone:   AND3x1_ASAP7_75t_L _075631_: A=_015037_ B=_029726_ C=_029727_ -> Y=_029815_
   cone:   INVx1_ASAP7_75t_L _075531_: A=_015034_ -> Y=_029727_
   cone:   from register u_regs.addr_q[3]$_DFFE_PP_ (_015034_)
   cone:   INVx1_ASAP7_75t_SL _075530_: A=_015033_ -> Y=_029726_
   cone:   from register u_regs.addr_q[2]$_DFFE_PP_ (_015033_)
   cone:   from register u_regs.addr_q[6]$_DFFE_PP_ (_015037_)
   cone:   AND3x1_ASAP7_75t_L _093368_: A=_015036_ B=_029728_ C=_046883_ -> Y=_047833_
   cone:   NOR2x1_ASAP7_75t_L _092484_: A=_016861_ B=_020061_ -> Y=_046883_
   cone:   from register u_fabric_reset.u_stage2 (_020061_)
   cone:   from register u_regs.data_write$_SDFF_PP0_ (_016861_)
   cone:   INVx1_ASAP7_75t_L _075532_: A=_015035_ -> Y=_029728_
   cone:   from register u_regs.addr_q[4]$_DFFE_PP_ (_015035_)
   cone:   from register u_regs.addr_q[5]$_DFFE_PP_ (_015036_)
   cone:   INVx1_ASAP7_75t_L _074514_: A=_020061_ -> Y=_028699_
   cone:   from register u_fabric_reset.u_stage2 (_020061_)
   cone: readers of u_regs.lock$_SDFF_PP0_, 2 gates deep
   cone:   INVx1_ASAP7_75t_L _078677_: A=_016924_ -> Y=_032797_
   cone:     AO32x1_ASAP7_75t_L _093419_: A1=_047833_ A2=_029815_ A3=ahb_hwdata[0] B1=_032797_ B2=_032797_ -> Y=_047884_

.. table::

   ========================  ====================  ====================
   Synthesis                 Release 2.1           Release 2.2
   ========================  ====================  ====================
   Cells                     61,564                61,689
   Registers                 16,990                16,991
   Tie cells                 18                    18
   Area (um2)                36,798.0              36,814.7
   Estimate at 833 ps        met, 3 ps to spare    met, 0 ps to spare
   ========================  ====================  ====================

The metal change cannot take these gates as they are: they are synthesized together with the
decode that release 2.1's layout already holds in other gates. It builds the same function from the
spare kinds (``eco/eco2/change.tcl``, ``runs/eco2-1.rst``), and the sign-off equivalence check proves
the changed layout against this synthesized netlist register by register, and the ``rtl`` check
against the RTL.

Bench
-----

``eco/eco2/tb.patch`` applies after release 1.1's bench patch. The ID is 0x4750_4103, 0x01C leaves
the unmapped offsets (0x07C takes its place, at the end of the decode) and the random writes that
expect ERROR, the reset values include LOCK, and the ``regs`` run ends with LOCK's cases, so that
the bench keeps the twelve runs that the sign-off command allows. The cases are those of the
interface document's section on where requests meet, and each checks the responses and then LOCK
and the output base.

On release 2.2's RTL every run passes (``make eco2-function``: bench 16 of 16 items). On release
2.1's RTL the LOCK cases fail in every case (352 errors with ``+max_errors=1000``), and thirteen
broken copies of release 2.2's RTL each fail in the cases that should catch them (ERROR decided on
the old LOCK, the old LOCK read back, HWDATA[0] ignored, a wrong size accepted, LOCK refused while
BUSY or in CORE_RESET, LOCK cleared by the core reset or kept by the fabric reset, one OUT register
left unlocked, every configuration register locked, all 32 bits read back, a refused OUT write
stored). Those copies were scratch runs and are not kept.

On RTL the scan case shows only that ``hresetn`` clears LOCK after a shift, since the RTL has no
chains; the shift's effect shows on the layout netlist, where the sign-off command runs the same
bench.
