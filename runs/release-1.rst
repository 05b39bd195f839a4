Release 1.0
===========

Release 1.0 is commit ``1f161d9``. Two runs judged it:

- ``make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout, which rebuilt every
  stage, ran the sign-off command in full and the project's own checks (``signoff-3.rst``,
  46 minutes, exit 0);
- ``signoff run signoff/gdynia_pa.toml --release -j 8`` on a clean checkout of the same commit, beside
  the locked limits and on the build of the first run (34 minutes, exit 0).

Closing lines of the release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 788 s
   PASS  ir           2 of 2 items passed, 1491 s
   PASS  routing      6 of 6 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 2044 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block4k_cycles=49065 synth_cells=61506 die_area_um2=72261 ...
     power_mw=180.6 period_ns=0.943 setup_slack_ns=0.035612 hold_slack_ns=0.013569 ...
   SIGNOFF PASS gdynia_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty.

Views read back
---------------

``make check-views`` in the first run read the hand-off views back (``build/views/check_views.txt``):

.. table:: LEF against GDS

   ==========================  ==============================================================
   Item                        Result
   ==========================  ==============================================================
   Outline                     (0, 0) to (380.160, 190.080) um in both, offset 0
   Signal pins                 1,295 in the LEF, 1,295 in the GDS, all on the same layer and
                               edge and within 0.005 um (largest offset 0)
   By layer                    M5 385, M6 530, M7 380 in both
   By edge                     east 265, north 109, south 656, west 265 in both
   Supply pins                 VDD and VSS, 35 M9 straps each in both
   ==========================  ==============================================================

.. table:: Timing model against flat routed timing (slack in ps; both sides from the clock port's
   edge, so the figures leave out the reference register's clock latency that sign-off uses)

   ======  ======  ===================================================  =======  =======  ==========
   Corner  Check   Path                                                 Model    Flat     Difference
   ======  ======  ===================================================  =======  =======  ==========
   SS      setup   ``axi_rdata[0]`` to its port register                569.88   569.88   0.00
   SS      hold    same                                                 -118.12  -118.12  0.00
   SS      setup   ``araddr_q[0]`` to ``axi_araddr[0]``                 179.39   179.41   -0.02
   SS      hold    same                                                 286.61   287.15   -0.54
   SS      setup   ``pt_in_data[0]`` to the first stage                 501.22   501.22   0.00
   SS      setup   the second stage to ``pt_out_data[0]``               144.95   144.91   0.04
   SS      setup   ``ahb_hwdata[0]`` to ``u_regs``                      442.75   442.76   -0.01
   FF      setup   ``axi_rdata[0]`` to its port register                576.04   576.04   0.00
   FF      hold    ``araddr_q[0]`` to ``axi_araddr[0]``                 172.59   172.94   -0.35
   FF      hold    the second stage to ``pt_out_data[0]``               171.24   171.36   -0.12
   FF      setup   ``ahb_hwdata[0]`` to ``u_regs``                      683.50   683.50   0.00
   ======  ======  ===================================================  =======  =======  ==========

All 20 compared slacks (ten at each corner) agree within 0.54 ps, against a tolerance of 5 ps. The
negative holds on the inputs come from leaving out the reference latency on both sides, not from a
hold miss; with the sign-off constraints every hold is met (``signoff-3.rst``).

``make lec-final`` proved the hand-off netlist (``build/views/gdynia_pa.v``) equal to the RTL::

   lec: proving build/views/gdynia_pa.v against the RTL
   lec: Verdict: EQUIVALENT (exit 0): ... mode strict, with registers free (not paired one to one),
     assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 18

Not compared by the read-back: the TT and shift SS timing models, the SPEF files and the SDC views,
beyond their use in the runs above.

Further DRC windows
-------------------

The sign-off DRC deck runs on a draw of 156 of the die's 780 windows. Two more draws of the release
layout, ``signoff run ... --only drc --seed 2`` and ``--seed 3``, each passed with 0 markers in the
judged rules (``PASS  drc  3 of 3 items passed``). The draws may overlap, so together they cover at
most 468 windows; the rest of the die was not run through the deck.
