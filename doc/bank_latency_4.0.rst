Bank read latency, release 4.0
==============================

Written by ``make lanes4-bank-latency-note`` (``make bank-latency-note`` in release 4.0's make) in the
full run of ``runs/lanes4-2.rst``; only this heading was renamed, and the commit's ``-dirty`` mark is the
sign-off's own row of ``runs/signoff.csv``, which that run wrote.

A latency counts the cycles from a read's request register to the word in the lane's operand register
or the stream read register. The figures below come from commit f24f5a5-dirty
and build folder build/lanes4, with the netlist build/lanes4/finish/gdynia_pa.v, the database build/lanes4/finish/11_finish.odb,
the parasitics build/lanes4/finish/gdynia_pa.spef and the constraints constraints/gdynia_pa_1200_func.sdc.

.. table:: Bank read latency in cycles, one read at a time (RTL of the strip memory and lanes)

   ====  ========  ========  ========  ========  ========  ========
   Bank  lane 0    lane 1    lane 2    lane 3    stream 0  stream 1
   ====  ========  ========  ========  ========  ========  ========
   0     6         6         6         6         6         6
   1     6         6         6         6         6         6
   2     6         6         6         6         6         6
   3     6         6         6         6         6         6
   4     6         6         6         6         6         6
   5     6         6         6         6         6         6
   6     6         6         6         6         6         6
   7     6         6         6         6         6         6
   ====  ========  ========  ========  ========  ========  ========

.. table:: Bank read latency in cycles over the first strips of a 4096-bit block, on the RTL (reads measured in parentheses)

   ====  ============  ============  ============  ============  ============  ============
   Bank  lane 0        lane 1        lane 2        lane 3        stream 0      stream 1
   ====  ============  ============  ============  ============  ============  ============
   0     6 (31)        6 (30)        6 (30)        6 (31)        6 (8)         6 (8)
   1     6 (31)        6 (31)        6 (30)        6 (30)        6 (8)         6 (8)
   2     6 (31)        6 (31)        6 (31)        6 (30)        6 (8)         6 (8)
   3     6 (31)        6 (31)        6 (31)        6 (31)        6 (8)         6 (8)
   4     6 (31)        6 (31)        6 (31)        6 (31)        6 (8)         6 (8)
   5     6 (31)        6 (31)        6 (31)        6 (31)        6 (8)         6 (8)
   6     6 (30)        6 (31)        6 (31)        6 (31)        6 (8)         6 (8)
   7     6 (30)        6 (30)        6 (31)        6 (31)        6 (8)         6 (8)
   ====  ============  ============  ============  ============  ============  ============

.. table:: Bank read latency in cycles over the first strips of a 4096-bit block, on the netlist (reads measured in parentheses)

   ====  ============  ============  ============  ============  ============  ============
   Bank  lane 0        lane 1        lane 2        lane 3        stream 0      stream 1
   ====  ============  ============  ============  ============  ============  ============
   0     6 (31)        6 (30)        6 (30)        6 (31)        6 (8)         6 (8)
   1     6 (31)        6 (31)        6 (30)        6 (30)        6 (8)         6 (8)
   2     6 (31)        6 (31)        6 (31)        6 (30)        6 (8)         6 (8)
   3     6 (31)        6 (31)        6 (31)        6 (31)        6 (8)         6 (8)
   4     6 (31)        6 (31)        6 (31)        6 (31)        6 (8)         6 (8)
   5     6 (31)        6 (31)        6 (31)        6 (31)        6 (8)         6 (8)
   6     6 (30)        6 (31)        6 (31)        6 (31)        6 (8)         6 (8)
   7     6 (30)        6 (30)        6 (31)        6 (31)        6 (8)         6 (8)
   ====  ============  ============  ============  ============  ============  ============

.. table:: Worst setup slack at SS into each read station, in ps (routed, parasitics from gdynia_pa.spef)

   ====  =================  ===========  ================  ===============  ================  ===============
   Bank  1 ``bank_addr_q``  2 SRAM edge  3 ``bank_out_q``  4 ``xbar_in_q``  5 ``xbar_out_q``  6 ``operand_q``
   ====  =================  ===========  ================  ===============  ================  ===============
   0     278.4              445.8        430.9             549.0            292.0             564.4
   1     317.1              407.2        429.1             564.4            324.2             564.4
   2     324.2              446.4        486.0             578.0            408.1             564.4
   3     322.4              448.5        462.6             574.0            420.3             564.4
   4     207.0              497.2        286.9             546.7            197.0             564.4
   5     322.8              475.7        356.7             555.6            357.0             564.4
   6     241.6              520.6        414.5             533.0            371.4             564.4
   7     314.5              492.1        333.8             568.2            315.9             564.4
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Worst hold slack at FF into each read station, in ps (routed, parasitics from gdynia_pa.spef)

   ====  =================  ===========  ================  ===============  ================  ===============
   Bank  1 ``bank_addr_q``  2 SRAM edge  3 ``bank_out_q``  4 ``xbar_in_q``  5 ``xbar_out_q``  6 ``operand_q``
   ====  =================  ===========  ================  ===============  ================  ===============
   0     86.5               25.3         169.7             25.1             32.4              16.3
   1     76.4               30.3         168.1             23.6             34.4              16.3
   2     74.0               26.0         163.0             25.1             25.0              16.3
   3     57.7               28.3         173.9             22.9             22.3              16.3
   4     76.4               25.3         173.3             25.1             26.7              16.3
   5     59.9               26.0         161.3             24.4             31.3              16.3
   6     69.6               25.0         166.6             25.5             26.5              16.3
   7     43.5               31.7         158.5             22.1             31.2              16.3
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Bank placement against the lanes' operand registers

   ====  ==============  =============  ================  ===============
   Bank  Read pins (um)  Distance (um)  Worst setup (ps)  Worst hold (ps)
   ====  ==============  =============  ================  ===============
   0     35.4, 122.1     194.9          278.4             16.3
   1     35.4, 20.6      200.8          317.1             16.3
   2     83.8, 122.1     146.5          324.2             16.3
   3     83.8, 20.6      152.4          322.4             16.3
   4     344.7, 122.1    210.1          197.0             16.3
   5     344.7, 20.6     216.0          322.8             16.3
   6     296.4, 122.1    161.7          241.6             16.3
   7     296.4, 20.6     167.6          314.5             16.3
   ====  ==============  =============  ================  ===============

Stations 2 and 3 begin or end at the SRAM, whose timing model exists at the typical corner only,
so their figures are estimates. Station 6 is common to every bank, because each crossbar output
carries all of them. The crossbar select into ``xbar_out_q`` has 77.1 ps of setup slack at SS
and 40.4 ps of hold slack at FF. The farthest bank from the operand registers is bank 5,
at 216.0 um (Manhattan distance to the centre of its read data pins).

