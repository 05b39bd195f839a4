==================
Gdynia-PA releases
==================

Gdynia-PA has seven releases. Release 1.1 adds the ERROR interrupt and ID revision 0x02 to release
1.0, as a change made on the finished 1.0 layout, so both have the same outline, pins, clocks and
budgets. Release 2.0 is release 1.1's function closed with the core clock at 1.2 GHz (833 ps), with a
new placement and clock tree in release 1.1's outline, pins and pin order. Release 2.1 is release 2.0
laid out anew with a spare field and revision cells, ready for a metal-only change, and release 2.2
is that change: the output-base lock and REVISION 0x03, wired from release 2.1's spares on its
finished layout. Release 3.0, the low-power respin, is the grade laid out anew with release 2.2's
function, REVISION 0x04 and clock gates on its idle memories and register groups, in release 2.2's
outline, pins and pin order. Release 4.0, the four-lane derivative, is release 3.0's block with four
lanes, REVISION 0x05 and a register file that holds ``ahb_hreadyout`` high through a fabric reset, in
release 3.0's outline, pins and pin order.

.. table:: Releases

   =======  ===========  =====================================================================
   Release  Commit       Verdicts
   =======  ===========  =====================================================================
   4.0      ``1a9d58c``  ``make signoff-4.0`` on ``ceef41f`` (the same sources), with release
                         3.0's layout rebuilt beside it to its DEF: ``SIGNOFF PASS
                         gdynia_pa_lanes4: 29 passed``, none pending, every own check passed
                         (``runs/lanes4-3.rst``); the sign-off command's release run on
                         ``1a9d58c``: ``SIGNOFF PASS gdynia_pa_lanes4: 30 passed; not
                         applicable: antenna, rebuilt, levels, faults``
                         (``runs/release-7.rst``); ``make signoff`` on a clean clone of
                         ``522b00f`` (the same sources): ``SIGNOFF PASS`` for all seven levels,
                         ``gdynia_pa_lanes4`` 29 passed, every own check passed, all DEFs
                         byte-equal to the earlier runs' (``runs/lanes4-5.rst``)
   2.2      ``eee584a``  ``make signoff`` on a clean checkout of ``ee76857`` (the same
                         sources) rebuilt releases 1.0 to 2.1 to their DEFs and signed off
                         1.0, 1.1 and 2.0; after the disk filled, ``make signoff-2.1`` and
                         ``make signoff-2.2`` in the same build folder: ``SIGNOFF PASS
                         gdynia_pa_eco2: 29 passed``, none pending, every own check passed,
                         the mask list, the spare field's check and the revision's among
                         them (``runs/eco2-2.rst``); the sign-off command's release run on
                         ``eee584a``: ``SIGNOFF PASS gdynia_pa_eco2: 30 passed; not
                         applicable: antenna, rebuilt, levels, faults``
                         (``runs/release-5.rst``)
   2.1      ``ab0ab56``  ``make signoff`` on a clean checkout of ``d46dace`` (the same
                         sources): ``SIGNOFF PASS gdynia_pa_spares: 29 passed``, none
                         pending, every own check passed, the spare field's and the
                         revision cells' checks among them, and releases 1.0, 1.1 and
                         2.0 rebuilt to their DEFs and signed off again
                         (``runs/spares-5.rst``); the sign-off command's release run on
                         ``ab0ab56``: ``SIGNOFF PASS gdynia_pa_spares: 30 passed; not
                         applicable: antenna, rebuilt, levels, faults``
                         (``runs/release-4.rst``)
   2.0      ``465382c``  ``make signoff`` on a clean checkout of ``175a03f`` (the sources of
                         ``465382c`` but for the port list of ``make grade-compare-views``
                         and the class picture, which ``e233349`` changed):
                         ``SIGNOFF PASS gdynia_pa_1200: 28 passed``, none pending, every own
                         check passed, releases 1.0 and 1.1 rebuilt to their DEFs and signed
                         off again (``runs/grade-5.rst``); the sign-off command's release run
                         on ``465382c``: ``SIGNOFF PASS gdynia_pa_1200: 30 passed; not
                         applicable: antenna, rebuilt, levels, faults``
                         (``runs/release-3.rst``)
   1.1      ``bb28ba4``  ``make signoff`` on a clean checkout of ``277f38c`` (the same
                         sources): ``SIGNOFF PASS gdynia_pa: 27 passed`` and ``SIGNOFF PASS
                         gdynia_pa_eco1: 28 passed``, none pending, and every own check passed
                         on both layouts (``runs/eco-1.rst``); the sign-off command's release
                         run on ``bb28ba4``: ``SIGNOFF PASS gdynia_pa_eco1: 30 passed; not
                         applicable: antenna, rebuilt, levels, faults`` (``runs/release-2.rst``)
   1.0      ``1f161d9``  ``make signoff`` on a clean checkout: ``SIGNOFF PASS`` (27 checks
                         passed, none pending) and every own check passed; the sign-off
                         command's release run: ``SIGNOFF PASS gdynia_pa: 29 passed; not
                         applicable: frozen, antenna, rebuilt, levels, faults``
                         (``runs/signoff-3.rst``, ``runs/release-1.rst``)
   =======  ===========  =====================================================================

Release 1.1
===========

The frozen 1.0 sources stay in the repository as released. ``eco/eco1/rtl.patch`` and
``eco/eco1/tb.patch`` change a copy of them under ``build/eco1/src``, the patched RTL is synthesized as
the reference for equivalence, and three scripted stages change the finished 1.0 database: 39 gates and
two scan flops added beside their fan-in, 78 nets routed again, fill and stream
(``runs/eco-1.rst``). Its sign-off configuration is ``signoff/gdynia_pa_eco1.toml``, which freezes the
placement, pins, pin order, outline and clock tree of the 1.0 layout.

Software tells the releases apart by the ID register's revision byte (0x01 and 0x02). A driver for 1.0
works on 1.1 unchanged. The interface document describes release 1.1 and states its difference from
1.0.

Release 2.0
===========

The grade is built from release 1.1's RTL (the frozen sources with release 1.1's patches) in
``build/g1200`` by the same stage scripts, with its own constraints by mode
(``constraints/gdynia_pa_1200_func.sdc``, ``_shift.sdc``) and the settings of
``flow/grade_1200_pins.tcl`` and ``flow/grade_1200.tcl`` (``runs/grade-1.rst`` to
``runs/grade-5.rst``). Its sign-off configuration is ``signoff/gdynia_pa_1200.toml`` with the locked
limits ``signoff/gdynia_pa_1200.limits.toml``; its ``[frozen]`` table starts from the release 1.1
DEF and keeps the pins, the pin order and the outline. The function, register map, ID (0x4750_4102)
and interface document are release 1.1's, so software cannot tell the grade from release 1.1 and
needs no change.

Release 4.0
===========

Release 4.0 is release 3.0's block with four butterfly lanes in place of two, ID 0x4750_4105
(REVISION 0x05), in release 3.0's outline, pins and pin order (its ``[frozen]`` table starts from
the release 3.0 DEF), with release 3.0's register map, clocks, clock gates, spare field and revision
cells. Its register file holds ``ahb_hreadyout`` high after every edge of a fabric reset in which no
transfer is taken (``runs/rtl-change-6.rst``). The first 4,096-bit block takes 25,345 cycles against
release 3.0's 49,023, and the workload draws 159.9 mW and 13,200 nJ against 128.0 mW and 20,673 nJ.
It is built in ``build/lanes4`` from release 3.0's sources with ``lanes4/rtl.patch`` and the bench
with ``lanes4/tb.patch`` (``runs/rtl-change-5.rst``, ``runs/rtl-change-6.rst``), by the same stage
scripts with the settings of ``flow/lanes4_4.0.tcl`` read after release 3.0's (``runs/lanes4-1.rst``,
``runs/lanes4-3.rst``). Its sign-off configuration is ``signoff/gdynia_pa_lanes4.toml``, which includes
the specification's locked limits of the derivative. ``make signoff-4.0`` on ``ceef41f`` printed
``SIGNOFF PASS gdynia_pa_lanes4: 29 passed`` with every own check (``runs/lanes4-3.rst``), and the
sign-off command's release run on its release commit ``1a9d58c`` printed ``SIGNOFF PASS
gdynia_pa_lanes4: 30 passed`` (``runs/release-7.rst``). ``make signoff`` passed in one piece on a
clean clone of ``522b00f``, which holds the same sources (``runs/lanes4-5.rst``). Release 4.0 hands over the views below, with its spare list. Its layout before the
held-take flop, signed off in the full run of ``f24f5a5`` (``runs/lanes4-2.rst``), was never
released.

Release 3.0
===========

Release 3.0 is the grade laid out anew with release 2.2's function and register map, ID 0x4750_4104
(REVISION 0x04), and clock gates on its 26 macro clock pins, its bank output stations and its stream
write words, which take the workload's power to 128.0 mW. Its outline, pins and pin order are
release 2.2's (its ``[frozen]`` table starts from the release 2.2 DEF), and every block takes release
2.2's cycles. It is built in ``build/lp`` from release 2.2's sources with ``lp/rtl.patch`` and the
bench with ``lp/tb.patch`` (``runs/rtl-change-4.rst``), by the same stage scripts with the settings of
``flow/lp_3.0.tcl`` read after release 2.1's (``runs/lp-1.rst`` to ``runs/lp-5.rst``). Its sign-off
configuration is ``signoff/gdynia_pa_lp.toml``, which includes the specification's locked limits of
the respin. Release 3.0 is commit ``5e638b1``: ``make signoff`` ran on it in one piece on a clean
checkout and printed ``SIGNOFF PASS gdynia_pa_lp: 29 passed`` with every own check, and ``SIGNOFF
PASS`` for the five releases before it (``runs/lp-5.rst``), and the sign-off command's release run
on it printed ``SIGNOFF PASS gdynia_pa_lp: 30 passed`` (``runs/release-6.rst``). It hands over the views below, with its spare list, and
software tells it from release 2.2 by REVISION alone.

Release 2.2
===========

Release 2.2 adds LOCK, a register at 0x01C that refuses later writes to the output base, and reads ID
0x4750_4103. It is release 2.1's finished layout changed in metal alone: 33 spare gates and one
spare flop are rewired and REVISION bit 0 moves to its pair's tie-high cell, with no cell added,
removed, moved or resized, fill included, and with release 2.1's clock tree, outline, pins and pin
order. The change reaches V1 to V4 and M2 to M5; M6 to M9 and V5 to V8 are held. It is built in
``build/eco2`` from release 2.1's finished database by the stages in ``eco/eco2`` (``runs/eco2-1.rst``),
from release 2.1's sources with ``eco/eco2/rtl.patch`` and the bench with ``eco/eco2/tb.patch``
(``runs/rtl-change-3.rst``). Its sign-off configuration is ``signoff/gdynia_pa_eco2.toml``, which
includes the grade's locked limits; its ``[frozen]`` table starts from the release 2.1 DEF. Software
that never writes 0x01C sees release 2.1, but for the ID.

Release 2.1
===========

Release 2.1 is release 2.0 laid out anew with a field of spare cells and with revision cells, so that
a fix found after the base layers are fixed can be made in metal alone. Its function, register map,
ID (0x4750_4102), constraints, clocks and targets are release 2.0's, and its outline, pins and pin
order are release 2.0's (its ``[frozen]`` table starts from the release 2.0 DEF). It is built from
release 2.0's sources with ``spares/rtl.patch`` (the revision cells, ``runs/rtl-change-2.rst``) in
``build/spares`` by the same stage scripts, with the settings of ``flow/spares_2.1.tcl`` read after
the grade's (``runs/spares-1.rst`` to ``runs/spares-5.rst``). Its sign-off configuration is
``signoff/gdynia_pa_spares.toml``, which includes the grade's locked limits. Software cannot tell it
from releases 1.1 and 2.0. A later metal-only change takes its cells from the spare list, as the
integration notes describe.

Views handed over
=================

``make views`` builds the 1.0 views into ``build/views``, ``make eco1-views`` the 1.1 views into
``build/eco1/views``, ``make grade-views`` the 2.0 views into ``build/g1200/views``, ``make
spares-views`` the 2.1 views, with the spare list, into ``build/spares/views``, and ``make
eco2-views`` the 2.2 views, with the spare list and the mask list, into ``build/eco2/views``, and
``make lp-views`` the 3.0 views, with the spare list, into ``build/lp/views``, and ``make
lanes4-views`` the 4.0 views, with the spare list, into ``build/lanes4/views``; none is committed.
Each set is read back by ``make check-views`` (the grade's by ``make grade-check-views``, release
2.1's by ``make spares-check-views``):
the LEF against the GDS, and each of the four timing models against flat routed timing. ``make
compare-views`` shows that the 1.1 abstract and pin tables equal 1.0's and lists every changed timing
arc of ``ahb_*`` and ``irq``; ``make grade-compare-views`` compares 2.0's with 1.1's in the same way and
lists the changed arcs of every port group, ``make spares-compare-views`` compares 2.1's with
2.0's, and ``make eco2-compare-views`` 2.2's with 2.1's, holding the arcs of every port group but the
AHB ports and ``irq``; ``make lp-compare-views`` compares 3.0's with 2.2's and ``make
lanes4-compare-views`` 4.0's with 3.0's, and each lists the changed arcs of every port group. Release 2.2's hand-off netlist is proved equal to its RTL by ``make
eco2-lec-change``. The integration notes explain how to use each view.

.. table:: Views of each release

   ================================================  ==================================================
   View                                              Files
   ================================================  ==================================================
   Layout                                            ``gdynia_pa.gds`` (SRAM macros as named black
                                                     boxes)
   Abstract                                          ``gdynia_pa.lef``: outline and pins the same in
                                                     all releases
   Timing models                                     ``gdynia_pa_func_ss.lib``, ``gdynia_pa_func_tt.lib``,
                                                     ``gdynia_pa_func_ff.lib``, ``gdynia_pa_shift_ss.lib``
   Netlist                                           ``gdynia_pa.v``, without fill
   Parasitics                                        ``gdynia_pa_ss.spef``, ``gdynia_pa_tt.spef``,
                                                     ``gdynia_pa_ff.spef``
   Constraints                                       ``gdynia_pa_func.sdc``, ``gdynia_pa_shift.sdc``,
                                                     the same in 1.0 and 1.1; those of 2.0 to 4.0 with
                                                     the 833 ps clock and the bounds derived from it
   Spare list (releases 2.1 to 4.0)                  ``gdynia_pa_spares.csv``: every spare cell's
                                                     name, kind, cell, clock domain, cluster, place
                                                     and use (the gate that took it, or ``free``);
                                                     ``doc/spares_2.1.png`` (committed) shows the field
   Mask list (release 2.2)                           ``gdynia_pa_masks.csv``: every GDS layer with its
                                                     shapes in 2.1 and 2.2, the area of their
                                                     difference and whether it changed;
                                                     ``doc/eco2_change.png`` (committed) shows the
                                                     change
   Pin order (committed)                             ``doc/pins/pins_west.rst``, ``pins_east.rst``,
                                                     ``pins_south.rst``, ``pins_north.rst``, the same
                                                     in all releases
   Bank latency note (committed)                     ``doc/bank_latency.rst``, measured on the 1.1
                                                     layout; 1.0 gave the same latencies and station
                                                     slacks within 0.1 ps; ``doc/bank_latency_2.0.rst``,
                                                     ``doc/bank_latency_2.1.rst``,
                                                     ``doc/bank_latency_2.2.rst``,
                                                     ``doc/bank_latency_3.0.rst`` and
                                                     ``doc/bank_latency_4.0.rst`` measured on the 2.0,
                                                     2.1, 2.2, 3.0 and 4.0 layouts
   ================================================  ==================================================

Listed misses
=============

None in releases 1.0 to 2.2: no check failed, and the open-items list (``signoff/pending`` for
releases 1.0 and 1.1, ``tb/pending`` since the testbench was locked for release 2.0, also for
releases 2.1, 2.2 and 3.0) is empty. Release 3.0 failed the sign-off ``rtl`` check, the clock report
and the spare field's reach in the full run of ``69f7887`` (``runs/lp-2.rst``); each was mended and
passes in ``runs/lp-4.rst`` and in the full run of its release commit (``runs/lp-5.rst``). The known weaknesses that no check fails are listed in the README.

Releases 1.0 to 3.0 keep a fault of the register file that none of their checks fails:
``ahb_hreadyout`` can be low after the first three ``hclk`` edges of a fabric reset in which no
transfer is taken (at power-up and after scan shift, depending on what the flops held, and when the
reset falls within two cycles after a transfer taken at the first or second edge after a release),
where the AMBA 3 AHB-Lite Protocol Specification (section 7.1.2, Reset) asks for HREADYOUT high.
Their sources are frozen, so they keep it. Release 4.0 mends it (``runs/rtl-change-6.rst``), and the
interface document's section "Releases 1.0 to 3.0 in a fabric reset" gives their behaviour.
