Release 1.1
===========

Release 1.1 is commit ``bb28ba4``. It holds the sources of commit ``277f38c``, on which the full run of
``eco-1.rst`` was made, and adds that run's records and documents. Two runs judged it:

- ``make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of ``277f38c``, which
  rebuilt and signed off release 1.0, built release 1.1 on its finished layout, signed it off and ran
  the own checks on both layouts (``eco-1.rst``, 1 hour 26 minutes, exit 0);
- ``signoff run signoff/gdynia_pa_eco1.toml --release -j 8`` on a clean checkout of ``bb28ba4``, beside
  the locked limits and on the build of the first run (35 minutes, exit 0).

Closing lines of the release run::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 412 s
   PASS  slack        42 of 42 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1447 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  routing      6 of 6 items passed, 2088 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block4k_cycles=49065 synth_cells=60935 die_area_um2=72261 core_area_um2=69816
     cell_area_um2=13408 wire_length_um=1.1112e+06 power_mw=180.61 period_ns=0.943
     setup_slack_ns=0.035612 hold_slack_ns=0.013569 ...
   SIGNOFF PASS gdynia_pa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty. The release run compared the figures with the rows
that the full run recorded for ``gdynia_pa_eco1`` in ``runs/signoff.csv``.

Views of release 1.1
--------------------

``make signoff`` built the 1.1 views into ``build/eco1/views`` and read them back
(``build/eco1/views/check_views.txt``): the LEF and the GDS agree on the outline, on all 1,295 signal
pins (layer, edge and place within 0.005 um, largest offset 0) and on the 35 M9 straps of each supply,
and the SS and FF timing models give ten slacks each within 0.54 ps of flat routed timing, as for 1.0.
``make eco1-lec-final`` proved the hand-off netlist equal to the patched RTL::

   lec: Verdict: EQUIVALENT (exit 0): ... mode strict, with registers free (not paired one to one),
     assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 18

``make compare-views`` compared the 1.1 views with 1.0's (``build/eco1/compare/compare.log``)::

   compare: LEF pass, same outline and the same pins (name, direction, use, layer, shapes to 1 nm)
   compare: pin tables pass, 4 tables regenerated from build/eco1/finish/gdynia_pa.def equal the
     committed ones
   compare: func_ss 172 arcs in 1.0, 172 in 1.1, 172 changed or in one release only
   compare: pass, the abstract and the pin tables of 1.1 equal 1.0's

.. table:: Largest changes of the ``ahb_*`` and ``irq`` arcs, 1.0 to 1.1 (ps)

   ==========================================  ======  =======  =======  ======
   Arc                                         Corner  1.0      1.1      Change
   ==========================================  ======  =======  =======  ======
   ``ahb_hreadyout`` clock-to-output, early    SS      228.57   243.02   +14.45
   ``ahb_hreadyout`` clock-to-output, late     SS      533.51   547.83   +14.32
   ``ahb_haddr[4]`` setup                      SS      626.63   640.47   +13.84
   ``ahb_haddr[4]`` setup                      TT      457.75   469.68   +11.93
   ``ahb_hwdata[2]`` setup                     SS      594.57   605.84   +11.27
   ``ahb_haddr[6]`` setup                      SS      585.80   596.75   +10.95
   ``irq`` clock-to-output, late               SS      538.48   539.20   +0.72
   ==========================================  ======  =======  =======  ======

The register of ``ahb_hreadyout`` drives one more gate in 1.1, and the address and write data bits
that the change reads have a longer path to their registers. Every other arc moved by less than 11 ps;
the whole list is ``build/eco1/compare/liberty.rst``. Not compared by the read-back, as in 1.0: the TT
and shift SS models against flat timing, the SPEF files and the SDC views beyond their use above.

Further DRC windows
-------------------

As for 1.0, two more draws of the deck's windows were run on the 1.1 layout, ``signoff run
signoff/gdynia_pa_eco1.toml --only drc --seed 2`` and ``--seed 3``. Each passed with 0 markers in the
judged rules (``PASS  drc  3 of 3 items passed``). The draws may overlap, so together with the
release run they cover at most 468 of the 780 windows; the rest of the die was not run through the
deck.
