Bank read latency, release 2.0
==============================

Written by ``make grade-bank-latency-note`` (``make bank-latency-note`` in the grade's make) in the full
run of ``runs/grade-5.rst``; only this heading was renamed. Against release 1.1 (``doc/bank_latency.rst``)
every latency is the same, six cycles; the stations' setup slack at SS is about 110 ps less, as the
shorter period gives (worst +274.7 ps against +389.1 ps), and the worst hold at FF is about the
same (+16.2 ps against +16.6 ps), while single stations' hold moved with the new placement.

A latency counts the cycles from a read's request register to the word in the lane's operand register
or the stream read register. The figures below come from commit 175a03f-dirty
and build folder build/g1200, with the netlist build/g1200/finish/gdynia_pa.v, the database build/g1200/finish/11_finish.odb,
the parasitics build/g1200/finish/gdynia_pa.spef and the constraints constraints/gdynia_pa_1200_func.sdc.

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
   0     283.2              461.2        405.7             575.0            386.0             573.9
   1     355.6              495.5        423.5             540.0            400.0             573.9
   2     313.5              487.1        479.7             599.1            486.2             573.9
   3     375.9              520.4        470.8             586.7            461.1             573.9
   4     274.7              456.3        290.5             587.9            361.3             573.9
   5     421.9              501.1        383.6             573.0            339.2             573.9
   6     373.1              453.1        440.4             593.0            313.5             573.9
   7     431.9              462.8        427.0             595.0            463.7             573.9
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Worst hold slack at FF into each read station, in ps (routed, parasitics from gdynia_pa.spef)

   ====  =================  ===========  ================  ===============  ================  ===============
   Bank  1 ``bank_addr_q``  2 SRAM edge  3 ``bank_out_q``  4 ``xbar_in_q``  5 ``xbar_out_q``  6 ``operand_q``
   ====  =================  ===========  ================  ===============  ================  ===============
   0     78.4               20.9         196.5             18.2             32.7              18.0
   1     66.7               26.0         176.5             18.0             38.0              18.0
   2     84.9               23.1         175.8             16.5             26.5              18.0
   3     59.9               20.8         167.6             16.2             23.7              18.0
   4     66.3               21.2         198.8             18.1             44.3              18.0
   5     41.8               22.9         179.6             18.2             43.2              18.0
   6     64.6               21.2         174.5             18.0             45.5              18.0
   7     40.5               24.5         170.3             18.2             37.4              18.0
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Bank placement against the lanes' operand registers

   ====  ==============  =============  ================  ===============
   Bank  Read pins (um)  Distance (um)  Worst setup (ps)  Worst hold (ps)
   ====  ==============  =============  ================  ===============
   0     35.4, 122.1     194.5          283.2             18.0
   1     35.4, 20.6      197.2          355.6             18.0
   2     93.7, 122.1     136.2          313.5             16.5
   3     93.7, 20.6      138.9          375.9             16.2
   4     344.7, 122.1    213.7          274.7             18.0
   5     344.7, 20.6     216.4          339.2             18.0
   6     286.4, 122.1    155.4          313.5             18.0
   7     286.4, 20.6     158.0          427.0             18.0
   ====  ==============  =============  ================  ===============

Stations 2 and 3 begin or end at the SRAM, whose timing model exists at the typical corner only,
so their figures are estimates. Station 6 is common to every bank, because each crossbar output
carries all of them. The crossbar select into ``xbar_out_q`` has 97.8 ps of setup slack at SS
and 65.3 ps of hold slack at FF. The farthest bank from the operand registers is bank 5,
at 216.4 um (Manhattan distance to the centre of its read data pins).

