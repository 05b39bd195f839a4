Layout 3: row buffers off the edge and a strap on every layer
=============================================================

The full sign-off run of ``699819e`` (``signoff-2.rst``) left four classes open: router markers and
shorts over the south row buffers, the same shorts in LVS, M6 width and V7 enclosure markers at the
M5-to-M8 supply stacks, and a static drop of 3.47% at the row buffers. All four came from one corner
of the floorplan and from the grid, so this layout changed both and kept the outline, the banks and
the tables where they were.

Cause
-----

The AXI pins and the eight row buffers shared the same 143 um of the south edge. The buffers stood
2.16 um from the die edge in four facing pairs, so the 656 AXI pins could only stand in the gaps
between them, about 0.1 um apart, and each pair put about 400 pins into one 10 um channel. Up to six
M2 gcell edges under row buffer 3 stayed over capacity, and the router stopped with 349 markers and
129 shorts on M6 and M7 over the buffers.

The grid joined each 0.12 um M5 strap to the 1.6 um M8 straps with one via stack, whose M6 and M7
pads took the M8 strap's height. Each row buffer draws about 7.85 mA (sign-off's current of
``signoff-2``) into M4 supply pins across its 8.36 um width, and only one or two M5 straps crossed it,
each running up to 11 um to the next M8 strap.

Fix
---

- Row buffers in one row 10.8 um above the core's south edge, western four mirrored to face east,
  eastern four facing west, each with its own 10.6 um channel on its pin face, 20 um from the inner
  banks. The band beneath holds the AXI port registers.
- AXI pins at least 0.56 um apart over the whole central stretch (x 93.76 to 285.56 um), on M5 and M7.
- Straps on M5, M6 (0.288 um), M7 (0.544 um), M8 and M9 (1.6 um), each layer joined only to the next;
  M6 to M9 at 10.8 um pitch. Each row buffer has its own M5 (1.62 um pitch), M6 (3.24 um) and M7
  (4.32 um) straps.
- Global-route overflow allowance 0, in place of 6.

The floorplan change was reviewed before its full run (design review, "Review of the changed
floorplan"); its findings changed the pin spread and the documents, not the arrangement.

A fault found on the way
------------------------

The first route of this floorplan passed the router with 0 violations, but the sign-off workload on the
final netlist failed (``block 0 output, 255 of 256 bytes differ``), and equivalence of the routed
netlist against the RTL failed at ``u_strip.g_bank[0].u_bank.u_ram.clk``. The clock-tree script hangs
each macro clock pin beside the nearest ungated leaf, and it took any leaf that reached a clock port,
so banks 0 and 2, which now stood nearest an ``hclk`` leaf, were clocked by ``hclk``. The timing
constraints bound clk-to-hclk paths by a maximum delay and no hold check, so timing did not show it.
The script now hangs each pin only on a leaf of its own clock port, and stops if there is none. The
finished netlist then proved equivalent (``make lec-final``), and the workload passed.

Results
-------

``signoff run --only routing,drc,lvs,grid,ir,power,parasitics,macros,placement,equiv,gatesim`` on the
finished layout of this floorplan, built with 8 threads:

=============================  =====================  ====================
Figure                         ``signoff-2``          Layout 3
=============================  =====================  ====================
Global-route overflow          up to 6 M2 edges       0 (allowance 0)
Router markers                 349                    0
Shorts, routing / LVS          129 / 80               0 / 0
DRC markers (judged rules)     430                    0
Static drop, VDD / VSS         3.47% / 3.10%          1.26% / 0.99%
Setup, clk at SS (flow)        +41.6 ps               +28.8 ps
Hold, clk at FF (flow)         +14.7 ps               +15.1 ps
Power, test=workload at TT     180.9 mW               182.2 mW
Wire length                                           1.113 m
=============================  =====================  ====================

Excerpt of the report::

   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   ir drop/VDD pass 1.2573 % (at most 3), 8.8 mV at rebuffer4139 (342.468, 2.43)
   ir drop/VSS pass 0.99157 % (at most 3), 6.94 mV at clkbuf_5_28__f_clk (322.38, 102.06)
   drc deck pass ran 258 rules
   routing rules pass 0 violations
   routing shorts pass 0 shorts
   lvs shorts pass 0 shorts
   lvs opens pass 0 of 98772 nets open

The four classes failed only on their pending rows, which now had nothing under them, so the rows
were removed. The worst drop is no longer at a row buffer but at a cell in the south-east corner.
The drop estimated before the run (power grid section of the specification) was about 6 mV at a row
buffer and 7 mV at a bank.

Not judged in this run: timing at every corner, clocks, the bench and the rest, which the full run
covers (``signoff-3.rst``).
