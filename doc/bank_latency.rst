Bank read latency
=================

A latency counts the cycles from a read's request register to the word in the lane's operand register
or the stream read register. The figures below come from commit 277f38c-dirty
and build folder build, with the netlist build/eco1/finish/gdynia_pa.v, the database build/eco1/finish/14_eco_finish.odb,
the parasitics build/eco1/finish/gdynia_pa.spef and the constraints constraints/gdynia_pa_func.sdc.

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
   0     439.0              597.2        493.6             696.1            468.4             688.2
   1     434.1              541.4        498.9             654.4            472.0             688.2
   2     430.8              545.6        545.0             703.6            487.7             688.2
   3     438.0              549.5        573.2             670.7            484.9             688.2
   4     432.5              596.9        481.9             683.5            420.6             688.2
   5     509.5              498.6        502.8             714.3            389.1             688.2
   6     440.6              569.3        576.8             692.8            442.4             688.2
   7     479.6              498.9        533.0             717.4            531.1             688.2
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Worst hold slack at FF into each read station, in ps (routed, parasitics from gdynia_pa.spef)

   ====  =================  ===========  ================  ===============  ================  ===============
   Bank  1 ``bank_addr_q``  2 SRAM edge  3 ``bank_out_q``  4 ``xbar_in_q``  5 ``xbar_out_q``  6 ``operand_q``
   ====  =================  ===========  ================  ===============  ================  ===============
   0     80.1               28.0         197.8             18.1             31.8              17.6
   1     27.1               25.2         181.1             16.9             33.4              17.6
   2     76.3               30.2         193.6             16.9             29.0              17.6
   3     66.9               22.9         174.7             17.7             26.3              17.6
   4     82.3               22.7         199.1             18.7             47.1              17.6
   5     70.0               30.5         179.3             17.3             50.6              17.6
   6     79.0               32.7         175.8             16.6             51.1              17.6
   7     45.6               33.1         175.9             17.0             41.6              17.6
   ====  =================  ===========  ================  ===============  ================  ===============

.. table:: Bank placement against the lanes' operand registers

   ====  ==============  =============  ================  ===============
   Bank  Read pins (um)  Distance (um)  Worst setup (ps)  Worst hold (ps)
   ====  ==============  =============  ================  ===============
   0     35.4, 122.1     196.6          439.0             17.6
   1     35.4, 20.6      206.1          434.1             16.9
   2     93.7, 122.1     138.3          430.8             16.9
   3     93.7, 20.6      147.8          438.0             17.6
   4     344.7, 122.1    204.7          420.6             17.6
   5     344.7, 20.6     214.3          389.1             17.3
   6     286.4, 122.1    146.4          440.6             16.6
   7     286.4, 20.6     156.0          479.6             17.0
   ====  ==============  =============  ================  ===============

Stations 2 and 3 begin or end at the SRAM, whose timing model exists at the typical corner only,
so their figures are estimates. Station 6 is common to every bank, because each crossbar output
carries all of them. The crossbar select into ``xbar_out_q`` has 140.9 ps of setup slack at SS
and 63.0 ps of hold slack at FF. The farthest bank from the operand registers is bank 5,
at 214.3 um (Manhattan distance to the centre of its read data pins).

