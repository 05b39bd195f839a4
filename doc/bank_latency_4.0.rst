Bank read latency, release 4.0
==============================

Written by ``make lanes4-bank-latency-note`` (``make bank-latency-note`` in release 4.0's make) in the
sign-off of ``runs/lanes4-3.rst``; only this heading was renamed, and the commit's ``-dirty`` mark is the
sign-off's own row of ``runs/signoff.csv``, which that run wrote.

A latency counts the cycles from a read's request register to the word in the lane's operand register
or the stream read register. The figures below come from commit ceef41f-dirty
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
   0     241.3              526.5        440.4             549.6            357.9             526.5
   1     346.3              527.3        473.8             551.2            351.4             526.5
   2     352.6              515.6        497.0             540.6            383.6             526.5
   3     412.9              496.8        493.0             486.7            378.8             526.5
   4     341.4              455.3        277.7             498.9            344.5             526.5
   5     387.9              356.0        278.0             512.8            363.5             526.5
   6     368.2              368.2        326.9             494.3            343.6             526.5
   7     408.5              359.9        354.9             514.1            352.5             526.5
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Worst hold slack at FF into each read station, in ps (routed, parasitics from gdynia_pa.spef)

   ====  =================  ===========  ================  ===============  ================  ===============
   Bank  1 ``bank_addr_q``  2 SRAM edge  3 ``bank_out_q``  4 ``xbar_in_q``  5 ``xbar_out_q``  6 ``operand_q``
   ====  =================  ===========  ================  ===============  ================  ===============
   0     94.1               24.4         169.3             24.5             30.7              17.2
   1     68.5               25.0         165.2             24.4             31.8              17.2
   2     71.7               26.2         163.0             24.9             25.1              17.2
   3     44.1               25.5         159.9             26.6             25.3              17.2
   4     79.7               29.0         185.7             26.6             38.6              17.2
   5     50.8               74.2         180.1             26.8             30.4              17.2
   6     71.4               31.5         170.2             25.7             34.6              17.2
   7     54.9               34.9         158.2             26.9             28.8              17.2
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Bank placement against the lanes' operand registers

   ====  ==============  =============  ================  ===============
   Bank  Read pins (um)  Distance (um)  Worst setup (ps)  Worst hold (ps)
   ====  ==============  =============  ================  ===============
   0     35.4, 122.1     177.7          241.3             17.2
   1     35.4, 20.6      155.7          346.3             17.2
   2     83.8, 122.1     129.3          352.6             17.2
   3     83.8, 20.6      107.3          378.8             17.2
   4     344.7, 122.1    255.2          277.7             17.2
   5     344.7, 20.6     233.2          278.0             17.2
   6     296.4, 122.1    206.8          326.9             17.2
   7     296.4, 20.6     184.8          352.5             17.2
   ====  ==============  =============  ================  ===============

Stations 2 and 3 begin or end at the SRAM, whose timing model exists at the typical corner only,
so their figures are estimates. Station 6 is common to every bank, because each crossbar output
carries all of them. The crossbar select into ``xbar_out_q`` has 72.1 ps of setup slack at SS
and 49.7 ps of hold slack at FF. The farthest bank from the operand registers is bank 4,
at 255.2 um (Manhattan distance to the centre of its read data pins).

