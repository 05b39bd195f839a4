==================
Gdynia-PA releases
==================

Gdynia-PA has two releases. Release 1.1 adds the ERROR interrupt and ID revision 0x02 to release 1.0,
as a change made on the finished 1.0 layout, so both have the same outline, pins, clocks and budgets.

.. table:: Releases

   =======  ===========  =====================================================================
   Release  Commit       Verdicts
   =======  ===========  =====================================================================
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

Views handed over
=================

``make views`` builds the 1.0 views into ``build/views`` and ``make eco1-views`` the 1.1 views into
``build/eco1/views``; none is committed. Each set is read back by ``make check-views``, and ``make
compare-views`` shows that the 1.1 abstract and pin tables equal 1.0's and lists every changed timing
arc of ``ahb_*`` and ``irq``. The integration notes explain how to use each view.

.. table:: Views of each release

   ================================================  ==================================================
   View                                              Files
   ================================================  ==================================================
   Layout                                            ``gdynia_pa.gds`` (SRAM macros as named black
                                                     boxes)
   Abstract                                          ``gdynia_pa.lef``, the same in both releases
   Timing models                                     ``gdynia_pa_func_ss.lib``, ``gdynia_pa_func_tt.lib``,
                                                     ``gdynia_pa_func_ff.lib``, ``gdynia_pa_shift_ss.lib``
   Netlist                                           ``gdynia_pa.v``, without fill
   Parasitics                                        ``gdynia_pa_ss.spef``, ``gdynia_pa_tt.spef``,
                                                     ``gdynia_pa_ff.spef``
   Constraints                                       ``gdynia_pa_func.sdc``, ``gdynia_pa_shift.sdc``,
                                                     the same in both releases
   Pin order (committed)                             ``doc/pins/pins_west.rst``, ``pins_east.rst``,
                                                     ``pins_south.rst``, ``pins_north.rst``, the same
                                                     in both releases
   Bank latency note (committed)                     ``doc/bank_latency.rst``, measured on the 1.1
                                                     layout; 1.0 gave the same latencies and station
                                                     slacks within 0.1 ps
   ================================================  ==================================================

Listed misses
=============

None: no check failed in either release and ``signoff/pending`` is empty. The known weaknesses that no
check fails are listed in the README.
