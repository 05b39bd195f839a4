Power-grid trials for the DRC and the static drop
=================================================

Two trial grids were built from the floorplan to the GDS in a private copy of
``699819e`` and judged with ``signoff run --only grid,ir,drc``. Neither is in
the repository, because neither brings both rails under 3%.

The M6 width and V7 enclosure markers come from ``add_pdn_connect M5 M8``,
which builds a via stack at every crossing of a 0.12 um M5 strap and a 1.6 um
M8 strap. The stack's M6 pad (0.046 x 1.536 um) is taller than M6's 640 nm
limit, and the single column of V7 cuts in the 0.12 um M7 pad lacks 11 nm of
enclosure on two opposite sides. The fault repeats at every crossing. The
drop is worst at the row buffers, whose 2 mW each reach only one or two M5
straps that run up to about 11 um to the next M8 tap.

Both trials add M6 and M7 straps, so that the stacks go from M5 to M6, M6 to
M7 and M7 to M8 and none spans M5 to M8.

==================================== ================ ================== ===================================
Figure                               ``signoff-2``    Trial 2: M6 0.288  Trial 3: M6 0.544, 2 x 7 V5 arrays
==================================== ================ ================== ===================================
DRC M6.W.2 / V7.M7.EN.1              301 / 100        0 / 0 (drc pass)   0 / 0
Other DRC rules                      29 markers       none               41 markers
IR drop VDD                          3.47%            5.14%              3.74%
IR drop VSS                          3.10%            4.20%              3.22%
Router violations, route / ECO       166 / 321        0 / 0              200 / 307
Setup, clk at SS, routed             +41.6 ps         +60.3 ps           +32.8 ps
==================================== ================ ================== ===================================

In trial 2 the generator joins M5 to the 0.288 um M6 straps with two bar cuts,
which the drop analysis counts as one cut each (about 5.9 ohm a junction, up
to 3.65 mA at the row buffers), so the drop rises. Trial 3 gives those
junctions 2 x 7 cut arrays, and the limit moves to the M6 straps, which carry
up to 3.4 mA for up to 10.8 um to the next M7 strap, about 12 mV by estimate.

The next attempt starts from trial 2, which routed clean and passed the DRC:
0.288 um M6 straps with ``-cut_pitch {0.070 0.078}`` on the M5 to M6 arrays
(eight cuts a junction), and M7 straps at half the pitch over the row-buffer
band to halve the M6 run. By the measured currents this should take about
10 mV off the row buffers' drop, which is an estimate and was not run.
