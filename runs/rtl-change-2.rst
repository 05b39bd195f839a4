RTL change 2: revision cells
============================

Release 2.2 is planned as a metal-only change on the finished layout of release 2.1, and it raises
the ID's REVISION from 0x02 to 0x03. In release 2.0 the whole ID is a constant of the register
file, so synthesis folds REVISION into the read data logic and no wiring change can alter it. The
specification's section "ECO readiness (release 2.1)" therefore takes REVISION from tie cells that
stay in the layout.

Change
------

``spares/rtl.patch`` is applied after release 1.1's patches. It adds the wrapper
``gpa_revision_cells`` (``rtl/gpa_revision_cells.sv``) and names it in the design description
after ``rtl/gpa_pkg.sv``. For each REVISION bit the wrapper instantiates one
``TIEHIx1_ASAP7_75t_L`` and one ``TIELOx1_ASAP7_75t_L`` by name, as a pair in ``g_bit[i]``
(``u_high``, ``u_low``). Its parameter ``VALUE`` joins the bit to one cell of the pair and leaves
the other output open. ``gpa_regs`` instantiates it as ``u_revision`` with ``ID_REVISION = 8'h02``
and reads ID bits 7:0 from it. DESIGN (0x4750) and MAJOR (0x41) stay constants, and ID still reads
0x4750_4102.

The synthesis script keeps the cells that ``SYNTH_DONT_TOUCH`` names (``u_regs.u_revision.*`` in
release 2.1's make). Without it synthesis keeps only the eight cells that drive a bit and removes
the eight open ones. With the cells kept, the tie outputs are not folded, so no further command was
needed. Releases 1.0, 1.1 and 2.0 name no cells. Release 2.0's sources, synthesized again with the
changed script into a scratch folder, gave a netlist identical byte for byte to that of
``build/g1200/synth``. The simulation models of both cells are in ``spares/models``.

Synthesized netlist
-------------------

``make spares-synth`` (22 s on four threads) keeps all 16 cells. Each bit's chosen output was
traced forward in ``build/spares/synth/gdynia_pa.v``: it feeds two gates of the read multiplexer
that reach only ``u_regs.ahb_hrdata[i]``, and the other cell of the pair has no load.

.. table::

   ===  ========  ======  =========================================  ================
   Bit  Value     Cell    Loads of the chosen output                 Other cell
   ===  ========  ======  =========================================  ================
   0    0         u_low   ``_105272_`` A2, A3                        open
   1    1         u_high  ``_108453_`` A2, A3 (AO332)                open
   2    0         u_low   ``_108448_`` A2, A3                        open
   3    0         u_low   ``_105230_`` A2, A3                        open
   4    0         u_low   ``_108362_`` A2, A3                        open
   5    0         u_low   ``_108367_`` C2                            open
   6    0         u_low   ``_108371_`` C2                            open
   7    0         u_low   ``_108375_`` C2                            open
   ===  ========  ======  =========================================  ================

.. table::

   ========================  ====================  ====================
   Synthesis                 Release 2.0           Release 2.1
   ========================  ====================  ====================
   Cells                     61,651                61,564
   Registers                 16,990                16,990
   Tie cells                 2                     18
   Area (um2)                36,813.2              36,798.0
   Estimate at 833 ps        met, 1 ps to spare    met, 3 ps to spare
   ========================  ====================  ====================

Equivalence with release 2.0
----------------------------

The equivalence checker takes only a netlist as its second design, so ``make spares-lec-rtl``
writes a reference of each RTL (release 2.0's from ``build/g1200/src`` in its design description's
order, release 2.1's from ``build/spares/src``) and proves release 2.1's synthesized netlist equal to
both, with that synthesis's stages as hints. Both proofs are in mode strict with free registers, and
only exit 0 passes. The open values are the same in both references (the unreachable defaults of
parallel cases).

.. table::

   ======================================  ==========================  ========
   Proof                                   Result                      Time
   ======================================  ==========================  ========
   release 2.0's RTL against the netlist   EQUIVALENT (exit 0)         18 s
   release 2.1's RTL against the netlist   EQUIVALENT (exit 0)         17 s
   the whole target                                                    37 s
   release 1.0's RTL against the netlist   NOT-EQUIVALENT (exit 1),    57 s
   (``LEC_RTL_GOLDEN=design.json``)        ``ahb_hrdata[0]``
   ======================================  ==========================  ========

The last row is the target seen to fail: release 1.0 reads REVISION 0x01, and the first difference
is ID bit 0.

Revision check
--------------

``make spares-check-revision`` runs ``scripts/check_revision.py`` on the routed DEF. It finds the
tie cells under ``u_regs.u_revision`` by master and name, pairs them by bit, reads which cell of
each pair drives a net with loads, and compares the value with REVISION in the ID fields table of
the interface document. Until the routed DEF exists it was run on a DEF of the synthesized netlist
written without placement:

::

   revision: the ID fields table gives REVISION bits 7:0 = 0x02
   revision: bit 0 = 0, u_regs.u_revision.g_bit[0].u_low drives net _028350_ with 2 loads (_105272_/A3)
   revision: bit 1 = 1, u_regs.u_revision.g_bit[1].u_high drives net _027026_ with 2 loads (_108453_/A3)
   revision: the wiring gives REVISION 0x02, as the table
   revision: pass

A copy of that DEF with bit 0 joined to its tie-high cell, made by exchanging the two pins of the
pair between their nets, fails:

::

   revision: bit 0 = 1, u_regs.u_revision.g_bit[0].u_high drives net _028350_ with 2 loads (_105272_/A3)
   revision: FAIL the wiring gives REVISION 0x03, the ID fields table 0x02

Copies without one cell, with both cells of bit 5 driving a load, and with no REVISION row in the
table each failed with their own message, as did a missing DEF.

Function
--------

.. table::

   =============================================  ==================================================
   Run                                            Result
   =============================================  ==================================================
   Sign-off lock, design and bench of release     PASS: lock 2 of 2, design 14 of 14, bench 16 of 16
   2.1's configuration                            (12 runs at 833 ps), ``block4k_cycles`` 49,023 as
                                                  in release 2.0, 34 s
   Sign-off coverage of release 2.1's             PASS, 3 of 3, 49 s
   configuration
   Simulator, ``+test=regs`` from release 2.1's   BENCH PASS, with ``rtl/gpa_revision_cells.sv``
   file list and the cell models                  added to the list
   =============================================  ==================================================

Routed layout
-------------

On the routed DEF of release 2.1's second run (``runs/spares-3.rst``) the check read 0x02 with the
same loads as in the synthesized netlist, and each pair fixed side by side in one row beside the read
path. The simulator's file list of release 2.1 (``build/spares/src/files.f``) is made from the locked
testbench's list, so ``flow/spares.mk`` adds ``rtl/gpa_revision_cells.sv`` after the package and the
two cell models at the end.
