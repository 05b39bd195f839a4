First placement of the full design
==================================

This run took the integrated RTL (``LANES`` = 4) from synthesis through the
floorplan, power grid, scan swap, global placement, scan stitching and
detailed placement with ``make place check-floorplan check-placed``. The
whole flow took 58 s on eight threads.

Results
-------

Timing is at the slow corner with ideal clocks, 5% derates, 30 ps of setup
uncertainty and the scan flops in place.

======================== ==================================
Figure                   Value
======================== ==================================
Cells after synthesis    84,143 (21,697 registers)
Cell area at synthesis   12,640 um2 (13,092 um2 of LEF area)
Die                      397.44 x 198.72 um
Starting utilization     51.7%
Placed cells             94,587, of which 8.6% SLVT
Placed utilization       57% of the core
Setup WNS, TNS (clk)     +30.4 ps, 0
Setup WNS (hclk)         +374 ps
Hold WNS, ideal clocks   -7.6 ps, before any hold repair
Scan chains              7 x 3,061 to 3,067 on clk, 332 on hclk
======================== ==================================

The worst path runs inside the first twiddle factor generator's multiplier,
from ``u_mul.full[44]`` to ``u_mul.quotient[22]`` through eleven full adders.
The next ones are the lanes' multipliers (``part_high`` and ``part_middle``),
with 36 to 41 ps to spare.

Cells by unit come from a second synthesis that keeps the unit borders
(``make cells-by-unit``, 84,700 cells in all).

================ ======== ==============================
Unit             Cells    Area um2, with macros
================ ======== ==============================
gpa_strip        23,423   25,835
gpa_twiddle      17,474   5,650
gpa_lane (x4)    25,705   4,076
gpa_stream       12,677   3,993
gpa_seq          1,946    273
gpa_regs         1,394    191
gpa_passthru     1,060    178
gpa_link         997      146
other            24       2
================ ======== ==============================

Open points
-----------

The design has 84,000 cells against the 52,000 planned. The twiddle unit
alone holds 17,474, and four lanes hold 25,705.

The early sign-off run at this stage failed its ``sdc`` check, because the
sign-off configuration gave no port driver, load or scan port budgets and no
port budgets in ``shift``. The configuration has had them since, and the
early run passes (``make early``).

Equivalence of this placed netlist was not decided: the first attempt was
stopped after 12 minutes of search. The proof of the later two-lane netlist
is described with the equivalence step in ``tools/README.rst``.
