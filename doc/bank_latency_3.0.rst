Bank read latency, release 3.0
==============================

Written by ``make lp-bank-latency-note`` (``make bank-latency-note`` in release 3.0's make) in the
full run of ``runs/lp-5.rst``; only this heading was renamed.

A latency counts the cycles from a read's request register to the word in the lane's operand register
or the stream read register. The figures below come from commit 5e638b1
and build folder build/lp, with the netlist build/lp/finish/gdynia_pa.v, the database build/lp/finish/11_finish.odb,
the parasitics build/lp/finish/gdynia_pa.spef and the constraints constraints/gdynia_pa_1200_func.sdc.

.. table:: Bank read latency in cycles, one read at a time (RTL of the strip memory and lanes)

   ====  ========  ========  ========  ========
   Bank  lane 0    lane 1    stream 0  stream 1
   ====  ========  ========  ========  ========
   0     6         6         6         6
   1     6         6         6         6
   2     6         6         6         6
   3     6         6         6         6
   4     6         6         6         6
   5     6         6         6         6
   6     6         6         6         6
   7     6         6         6         6
   ====  ========  ========  ========  ========

.. table:: Bank read latency in cycles over the first strips of a 4096-bit block, on the RTL (reads measured in parentheses)

   ====  ============  ============  ============  ============
   Bank  lane 0        lane 1        stream 0      stream 1
   ====  ============  ============  ============  ============
   0     6 (59)        6 (59)        6 (8)         6 (8)
   1     6 (59)        6 (59)        6 (8)         6 (8)
   2     6 (58)        6 (59)        6 (8)         6 (8)
   3     6 (58)        6 (58)        6 (8)         6 (8)
   4     6 (59)        6 (58)        6 (8)         6 (8)
   5     6 (59)        6 (59)        6 (8)         6 (8)
   6     6 (59)        6 (59)        6 (8)         6 (8)
   7     6 (59)        6 (59)        6 (8)         6 (8)
   ====  ============  ============  ============  ============

.. table:: Bank read latency in cycles over the first strips of a 4096-bit block, on the netlist (reads measured in parentheses)

   ====  ============  ============  ============  ============
   Bank  lane 0        lane 1        stream 0      stream 1
   ====  ============  ============  ============  ============
   0     6 (59)        6 (59)        6 (8)         6 (8)
   1     6 (59)        6 (59)        6 (8)         6 (8)
   2     6 (58)        6 (59)        6 (8)         6 (8)
   3     6 (58)        6 (58)        6 (8)         6 (8)
   4     6 (59)        6 (58)        6 (8)         6 (8)
   5     6 (59)        6 (59)        6 (8)         6 (8)
   6     6 (59)        6 (59)        6 (8)         6 (8)
   7     6 (59)        6 (59)        6 (8)         6 (8)
   ====  ============  ============  ============  ============

.. table:: Worst setup slack at SS into each read station, in ps (routed, parasitics from gdynia_pa.spef)

   ====  =================  ===========  ================  ===============  ================  ===============
   Bank  1 ``bank_addr_q``  2 SRAM edge  3 ``bank_out_q``  4 ``xbar_in_q``  5 ``xbar_out_q``  6 ``operand_q``
   ====  =================  ===========  ================  ===============  ================  ===============
   0     270.3              443.7        426.8             576.8            373.2             573.2
   1     331.9              445.2        429.9             571.3            403.3             573.2
   2     306.9              439.1        495.9             578.5            421.0             573.2
   3     312.2              460.0        469.2             557.8            464.8             573.2
   4     417.5              462.2        387.9             578.5            426.9             573.2
   5     393.2              468.2        411.1             563.0            316.0             573.2
   6     382.6              463.7        472.2             577.2            436.7             573.2
   7     415.3              457.1        437.9             552.1            387.3             573.2
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Worst hold slack at FF into each read station, in ps (routed, parasitics from gdynia_pa.spef)

   ====  =================  ===========  ================  ===============  ================  ===============
   Bank  1 ``bank_addr_q``  2 SRAM edge  3 ``bank_out_q``  4 ``xbar_in_q``  5 ``xbar_out_q``  6 ``operand_q``
   ====  =================  ===========  ================  ===============  ================  ===============
   0     50.8               24.7         176.6             22.6             27.8              19.2
   1     50.6               22.0         173.9             22.6             28.8              19.2
   2     66.2               37.5         167.9             21.8             22.7              19.2
   3     50.3               23.3         160.4             22.6             27.6              19.2
   4     71.9               22.2         182.1             21.9             24.6              19.2
   5     69.1               31.1         168.0             23.0             29.4              19.2
   6     70.9               33.2         174.1             23.0             34.7              19.2
   7     45.0               24.3         150.2             24.2             31.3              19.2
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Bank placement against the lanes' operand registers

   ====  ==============  =============  ================  ===============
   Bank  Read pins (um)  Distance (um)  Worst setup (ps)  Worst hold (ps)
   ====  ==============  =============  ================  ===============
   0     35.4, 122.1     198.1          270.3             19.2
   1     35.4, 20.6      200.0          331.9             19.2
   2     93.7, 122.1     139.8          306.9             19.2
   3     93.7, 20.6      141.7          312.2             19.2
   4     344.7, 122.1    210.9          387.9             19.2
   5     344.7, 20.6     212.8          316.0             19.2
   6     286.4, 122.1    152.5          382.6             19.2
   7     286.4, 20.6     154.4          387.3             19.2
   ====  ==============  =============  ================  ===============

Stations 2 and 3 begin or end at the SRAM, whose timing model exists at the typical corner only,
so their figures are estimates. Station 6 is common to every bank, because each crossbar output
carries all of them. The crossbar select into ``xbar_out_q`` has 133.2 ps of setup slack at SS
and 55.6 ps of hold slack at FF. The farthest bank from the operand registers is bank 5,
at 212.8 um (Manhattan distance to the centre of its read data pins).

