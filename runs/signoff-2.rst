Full sign-off after the floorplan fix
=====================================

The floorplan fix of ``699819e`` put the pass-through pins on the M6 track
grid's own origin (16 nm from the LEF offset) and moved the four unmirrored
row buffers by half an M5 track, so that their M4 pins sit between the M5
tracks as the mirrored buffers' pins do. The sign-off configuration had the
crossings, the allowed constant and unread ports and the inserted scan listed,
and the ECO buffered every port that met a gate directly. The whole design was
rebuilt from a clean checkout of ``699819e`` with ``make signoff
SIGNOFF_FLAGS=--record`` (8 threads, about 52 minutes), which also wrote
``runs/signoff.csv``.

Results
-------

============================ ==================== ====================
Figure                       signoff-1            signoff-2
============================ ==================== ====================
Checks passed                17                   22
Setup slack, SS              +65.0 ps             +46.5 ps
Hold slack, FF               +15.0 ps             +14.7 ps
Router markers (sign-off)    1,470                349
LVS shorts                   9                    80
DRC markers                  461                  430
IR drop VDD, VSS             3.76%, 3.12%         3.47%, 3.10%
Power                        180.6 mW             180.9 mW
Cell area                    13,089 um2           13,245 um2
============================ ==================== ====================

The run ended ``SIGNOFF FAIL gdynia_pa (not signed off): 22 passed; failed:
routing, ir, drc, lvs; open: goals``. Equiv, rtl, structure, crossings and
electrical, which failed in ``signoff-1``, now pass. The clock report gives
229.9 ps of mean insertion and 24.1 ps of skew on ``clk`` at SS, with the
bank clock pins 6.5 to 48.9 ps after the register mean. The project's own
checks passed: scan shift on all eight chains, no unknown control output after
reset, 5.11% SLVT, two stages on every pass-through bit, six cycles on every
bank, and every read station's setup and hold met at SS and FF (worst setup
201 ps at the crossbar select, worst hold 16.4 ps at FF).

Diagnosis
---------

The floorplan fix removed the M4 end-of-line markers at the row buffers and
the off-grid pass-through pins. What is left sits over and between the row
buffers at the south edge (x 136 to 214 um, y 12 to 35 um): 129 M6 shorts, 87
M6 end-of-line keep-outs and 42 V6 cut spacings among 349 markers. The router
stopped where its count no longer fell, with most wires over row buffer 2, so
the corner-turn buses are too dense over the buffers. The 80 LVS shorts and
the small spacing markers in the DRC come from the same place. The next fix is
to spread the row buffers and route their buses round them.

The M6 width and V7 enclosure markers (401 of the 430 DRC markers) sit at the
supply stacks from the M5 straps to the 1.6 um M8 straps, whose M6 and M7
pads take the M8 strap's height. The next fix is a pair of M6 and M7 strap
layers, so that no stack spans M5 to M8, with denser M5 straps over the row
buffers for the static drop, which is worst there.

Not run: a fourth attempt at either fix, the views' own checks, and the
``faults`` check (no fault is listed).
