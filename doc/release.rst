======================
Gdynia-PA release 1.0
======================

Release 1.0 of Gdynia-PA is commit ``1f161d9``. A clean checkout of that commit was built and judged
by ``make signoff``, which gave ``SIGNOFF PASS`` (27 checks passed, none pending) and passed every own
check, and by the sign-off command's release run (``signoff run signoff/gdynia_pa.toml --release``),
which printed ``SIGNOFF PASS gdynia_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. Both runs are recorded in ``runs/signoff-3.rst`` and ``runs/release-1.rst``.

Views handed over
=================

``make views`` builds them from the release commit into ``build/views``; none is committed. The
integration notes explain how to use each one.

.. table:: Views

   ================================================  ==================================================
   View                                              Files
   ================================================  ==================================================
   Layout                                            ``gdynia_pa.gds`` (SRAM macros as named black
                                                     boxes)
   Abstract                                          ``gdynia_pa.lef``
   Timing models                                     ``gdynia_pa_func_ss.lib``, ``gdynia_pa_func_tt.lib``,
                                                     ``gdynia_pa_func_ff.lib``, ``gdynia_pa_shift_ss.lib``
   Netlist                                           ``gdynia_pa.v``, without fill
   Parasitics                                        ``gdynia_pa_ss.spef``, ``gdynia_pa_tt.spef``,
                                                     ``gdynia_pa_ff.spef``
   Constraints                                       ``gdynia_pa_func.sdc``, ``gdynia_pa_shift.sdc``
   Pin order (committed)                             ``doc/pins/pins_west.rst``, ``pins_east.rst``,
                                                     ``pins_south.rst``, ``pins_north.rst``
   Bank latency note (committed)                     ``doc/bank_latency.rst``
   ================================================  ==================================================

Listed misses
=============

None: no check failed and ``signoff/pending`` is empty. The known weaknesses that no check fails are
listed in the README.
