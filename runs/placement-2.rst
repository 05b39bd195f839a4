Placement with two lanes
========================

After the lane count was set to 2 (``runs/synthesis-1.rst``), the design was
rebuilt from synthesis through detailed placement with ``make place
check-placed check-floorplan`` in a fresh build folder, on four threads.

======================== ==================================
Figure                   Value
======================== ==================================
Cells after synthesis    60,905 (16,988 registers)
Cell area at synthesis   9,041 um2
Die                      380.16 x 190.08 um, 2:1
Starting utilization     51.5%
Placed design area       39,313 um2, 56% of the core
Setup WNS, TNS (clk)     +58.3 ps, 0
Setup WNS (hclk)         +355 ps
Hold                     7 endpoints repaired with 7 buffers, ideal clocks
Scan chains              7 x 2,378 to 2,379 on clk, 332 on hclk
======================== ==================================

Timing is at the slow corner with ideal clocks, 5% derates, 30 ps of setup
uncertainty and the scan flops in place. The worst clk paths end in the
multipliers' product registers (``g_lane[0].u_lane.u_mul.quotient[5]``,
+58.3 ps, then the twiddle unit's power and factor multipliers at +60 ps).
The strip memory's station registers have more than 130 ps to spare on every
path, so the six-cycle read path is not the limit at placement.

Every floorplan and scan check passed: the outline is 2.000 to 1, every bank
stands in its column with its pins towards the centre, the twiddle tables sit
north and the row buffers south, no cell lies within 2 um of a macro, every
pass-through input is level with its output, and 16,984 scan flops are in
eight chains with chain 7 on hclk.

.. image:: placement-2.png
   :width: 900

The picture (``make picture``) shows the eight banks in four columns of two
with the gap between them, the twiddle tables at the top of the central
region and the row buffers at its foot. The power straps on M5 and M8 are
drawn over the cells.

Not checked here: routing congestion, clock tree, hold at the fast corner and
parasitics, which come with the clock tree and routing stages.
