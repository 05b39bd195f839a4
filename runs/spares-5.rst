Spares 5: the full run of four releases
=======================================

``make signoff CPUS=0-7 SIGNOFF_GRADE_CPUS=8-14 THREADS=8 SIGNOFF_GRADE_FLAGS=--record`` ran on a
clean checkout of commit ``d46dace`` with an empty build folder, in 117 minutes, and exited 0. It
built releases 1.0 and 1.1 and signed them off on CPUs 0 to 7, and built and signed off releases 2.0
and 2.1 one after the other on CPUs 8 to 14. Releases 1.0, 1.1 and 2.0 rebuilt to their release
DEFs byte for byte, and release 2.1's DEF equals that of the third run (``runs/spares-4.rst``).

::

   SIGNOFF PASS gdynia_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gdynia_pa_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdynia_pa_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's side ran with ``--record``, which renewed the rows of ``gdynia_pa_1200`` (unchanged) and
added those of ``gdynia_pa_spares`` to ``runs/signoff.csv``; the record check is not applicable in a
run that records. Every own check passed on all four layouts.

Release 2.1's figures
---------------------

.. table:: Sign-off and own checks of release 2.1 (release 2.0's figure from the same run)

   ====================================  ==================================  =====================
   Figure                                Release 2.1                         Release 2.0
   ====================================  ==================================  =====================
   Setup, func, SS / TT / FF             +4.9 / +119.9 / +164.6 ps           +28.8 / +121.2 /
                                                                             +165.7 ps
   Setup, shift, SS                      +540.5 ps                           +553.4 ps
   Hold, FF / TT / SS (both modes)       +15.1 / +24.1 / +40.9 ps            +13.3 / +23.1 / +33.5
   Worst setup path                      ``axi_wready`` to                   ``u_stream.vector_last_q``
                                         ``u_stream.u_axi_write.wbeat_q``    to ``u_aw_offset``
   Clock ``clk`` at SS                   mean 205.2 ps at the port           196.4, 19.9, 10.1 ps
                                         registers, skew 21.2 ps, port
                                         skew 12.4 ps
   Clock slew at TT                      39.6 ps at the sinks (limit 60)     27.1 ps
   Static drop                           VDD 1.14% (8.0 mV), VSS 1.02%       1.44%, 0.89%
   Power, test=workload at TT            207.2 mW                            206.9 mW
   Router and DRC markers                0 and 0 (156 of 780 windows)        0 and 0
   LVS                                   0 shorts, 0 opens                   the same
   Frozen                                pins, pin order and outline equal   equal to 1.1's
                                         to release 2.0's
   Cells                                 61,546 synthesized, 91,927 placed   61,633 and 87,958
   SLVT share                            19.49% (spares 0%)                  19.95%
   Block of 4,096 bits                   49,023 cycles                       49,023
   Coverage                              lines 99.64%, branches 99.53%       the same
   Mutants caught                        28 of 30, 18 of 20 in control       28 of 30, 17 of 20
   Gate-level runs                       12 runs on both netlists            the same
   Bank read latency                     6 cycles; stations +230.4 ps        6; +274.7, +16.2
                                         setup (SS), +17.6 ps hold (FF)
   Views                                 LEF = GDS, models within 0.52 ps    within 0.55 ps
                                         of flat timing
   ====================================  ==================================  =====================

The mutants were drawn on release 2.1's RTL. The four survivors (``u_ar_main.inner_q[3]``, the
inverse twiddle table's write data, the lane's ``result_words`` and the sequencer's context
condition) are among the five of release 2.0; one control mutant was replaced as proved equivalent.

The field's own check (``make spares-check-spares``), on the finished database:

::

   spares: pass masters (858 spare cells, faults none)
   spares: pass mix (45 clusters against the setting's mix, faults none)
   spares: pass fixed_clusters (3 hclk clusters inside 98 146 142 188 um, 3 fixed points set, outside: none)
   spares: pass inputs_tied (1893 inputs, faults none)
   spares: pass outputs_open (faults none)
   spares: pass gates_dont_touch (gates without dont_touch: none)
   spares: pass flop_clocks (48 spare flops on an ungated branch of their domain's tree, faults none)
   spares: pass flop_scan_enable (48 on scan_en through 6 to 8 buffers, faults none)
   spares: pass flop_chains (hclk spares on chain 7, clk spares on the others, faults none)
   spares: pass reach (91069 cells, farthest hold20120 at 28.9 um from h00, 0 beyond 30 um)
   spares: pass change_in_reach (faults none)
   spares: pass fabric_flops (6 hclk spare flops within 60.0 um of the register file's hclk registers, at least 4)
   spares: field share 858 cells, 1.39% of the 61546 synthesized standard cells; 99.7 um2, 1.10% of their 9095 um2
   spares: pass

.. table:: The field by kind and clock domain

   ==========================  =======  ========  =======
   Kind                        ``clk``  ``hclk``  Total
   ==========================  =======  ========  =======
   gates (16 a cluster)                           720
   scan flops                  42       6         48
   tie-low cells                                  90
   all spare cells                                858
   ==========================  =======  ========  =======

The fewest clusters within 60 um of a unit's registers are six, at the fabric clock's reset
synchronizer (``u_fabric_reset``, ``hclk``), holding 24 NOR2 against 20 and 24 AO22 against 22.
Repair sized six spare flops up (to SDFHx2 or SDFHx4), which the check lists; their function and pins
are the same. In the SLVT share by unit the spare field has 882 cells: the 858 spares and 24 hold
buffers whose first load is a spare flop's scan input.

.. table:: SLVT share by unit (``make spares-vt-by-unit``); "unloaded" are the eight open revision cells

   ===================  ======  ======  ======
   Unit                 Cells   SLVT    Share
   ===================  ======  ======  ======
   clock trees          848     848     100.0%
   lanes                16,028  4,477   27.9%
   link                 1,159   24      2.1%
   pass-through         1,870   603     32.2%
   ports                943     279     29.6%
   register file        1,663   3       0.2%
   reset synchronizers  14      0       0.0%
   ``scan_en`` tree     2,020   2,020   100.0%
   sequencer            1,810   37      2.0%
   spares               882     0       0.0%
   stream unit          17,460  2,615   15.0%
   strip memory         33,027  275     0.8%
   twiddle unit         14,195  6,736   47.5%
   unloaded             8       0       0.0%
   all                  91,927  17,917  19.5%
   ===================  ======  ======  ======

``make spares-check-revision`` read REVISION 0x02 from the wiring, as the ID table gives; ``make
spares-lec-final`` proved the hand-off netlist equal to release 2.1's RTL; ``make spares-check-views``
read the LEF against the GDS and the four models against flat timing (largest difference 0.52 ps);
``make spares-compare-views`` found the abstract's outline and pins and the four pin tables equal to
release 2.0's and wrote the 10,247 port arcs that changed. The spare list
(``build/spares/views/gdynia_pa_spares.csv``) has 858 rows in 45 clusters. The chains hold 2,385
flops each on chains 0 to 5, 2,384 on chain 6 and 340 on chain 7, and every chain shifted. The
pictures ``doc/layout_2.1.png`` and ``doc/spares_2.1.png`` were drawn from the third run's DEF, which
equals this run's.

What was not run
----------------

The DRC deck ran on 156 of the 780 windows, as the command draws them. The clock report found three
clock-tree pins above 60 ps (worst 61.0 ps at ``clkbuf_macro_24/A``); no limit applies inside the
tree, and the sinks are at most 47.9 ps.
