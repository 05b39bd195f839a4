Bank read latency, release 2.2
==============================

Written by ``make eco2-bank-latency-note`` (``make bank-latency-note`` in release 2.2's make) in the
full run of ``runs/eco2-2.rst``; only this heading was renamed. Against release 2.1
(``doc/bank_latency_2.1.rst``) every latency is the same, six cycles, and every station's slack is
within 0.1 ps: the worst setup at SS is +230.3 ps (release 2.1: +230.4 ps) and the worst hold at
FF +17.6 ps.

A latency counts the cycles from a read's request register to the word in the lane's operand register
or the stream read register. The figures below come from commit ee76857-dirty
and build folder build/eco2, with the netlist build/eco2/finish/gdynia_pa.v, the database build/eco2/finish/11_finish.odb,
the parasitics build/eco2/finish/gdynia_pa.spef and the constraints constraints/gdynia_pa_1200_func.sdc.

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
   0     230.3              412.3        398.1             583.4            405.8             577.0
   1     377.1              496.8        411.3             550.1            366.4             577.0
   2     323.9              467.4        464.3             601.8            445.9             577.0
   3     291.1              489.7        471.2             553.6            485.9             577.0
   4     279.7              494.6        332.0             591.7            357.0             577.0
   5     342.6              447.0        300.6             575.9            322.3             577.0
   6     304.2              509.0        433.5             565.5            355.9             577.0
   7     335.0              510.6        417.9             597.8            427.6             577.0
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Worst hold slack at FF into each read station, in ps (routed, parasitics from gdynia_pa.spef)

   ====  =================  ===========  ================  ===============  ================  ===============
   Bank  1 ``bank_addr_q``  2 SRAM edge  3 ``bank_out_q``  4 ``xbar_in_q``  5 ``xbar_out_q``  6 ``operand_q``
   ====  =================  ===========  ================  ===============  ================  ===============
   0     83.1               24.3         206.1             19.0             35.1              19.1
   1     41.3               29.5         179.0             18.2             38.1              19.1
   2     52.5               25.2         188.9             19.6             25.2              19.1
   3     43.5               24.8         175.9             17.6             25.8              19.1
   4     106.4              25.5         203.6             19.1             45.7              19.1
   5     79.0               27.9         174.9             19.3             40.4              19.1
   6     103.2              24.4         183.6             17.8             42.8              19.1
   7     93.5               24.7         176.3             18.2             36.9              19.1
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Bank placement against the lanes' operand registers

   ====  ==============  =============  ================  ===============
   Bank  Read pins (um)  Distance (um)  Worst setup (ps)  Worst hold (ps)
   ====  ==============  =============  ================  ===============
   0     35.4, 122.1     189.7          230.3             19.0
   1     35.4, 20.6      186.2          366.4             18.2
   2     93.7, 122.1     131.4          323.9             19.1
   3     93.7, 20.6      127.9          291.1             17.6
   4     344.7, 122.1    224.6          279.7             19.1
   5     344.7, 20.6     221.2          300.6             19.1
   6     286.4, 122.1    166.3          304.2             17.8
   7     286.4, 20.6     162.9          335.0             18.2
   ====  ==============  =============  ================  ===============

Stations 2 and 3 begin or end at the SRAM, whose timing model exists at the typical corner only,
so their figures are estimates. Station 6 is common to every bank, because each crossbar output
carries all of them. The crossbar select into ``xbar_out_q`` has 107.3 ps of setup slack at SS
and 73.6 ps of hold slack at FF. The farthest bank from the operand registers is bank 4,
at 224.6 um (Manhattan distance to the centre of its read data pins).

