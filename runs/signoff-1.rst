First routed layout and full sign-off
=====================================

The two-lane design was taken from a clean checkout (commit ``610398a``)
through the clock tree, routing, the ECO stage, fill and the GDS merge, and
the sign-off command ran in full on the result (``make signoff``, 8 threads,
54 min 47 s in all, about 22 GB).

Stages
------

============.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Check
     - Report
     - Cause and fix
   * - routing
     - 23 of 27 rules fail, 1,470 markers (M4 end-of-line at the row buffers, cut spacing)
     - Pass-through pins 16 nm off the M6 tracks, and the unmirrored row buffers' M4 pins on M5 tracks. Fixed in the floorplan (``699819e``), which gave 0 violations in a trial.
   * - lvs
     - 9 shorts, one of them VDD to VSS
     - The same router leftovers.
   * - drc
     - M6.W.2 312, V7.M7.EN.1 104, and spacing markers
     - The M5 to M8 supply stacks take the M8 strap's height on M6 and M7 (power grid, open). The rest are router leftovers.
   * - ir
     - VDD 3.76%, VSS 3.12% (limit 3%) at row buffers 7 and 3
     - The south row buffers draw through few M5 straps (power grid, open).
   * - equiv, rtl
     - 16,984 registers' next states differ
     - Scan was not listed as inserted. Listed in ``d69a059``.
   * - electrical
     - 49 ports meet logic with no buffer
     - The ECO buffers them since ``3278586``.
   * - structure
     - ``axi_arlen`` constant, ``axi_rlast`` and ``ahb_htrans[0]`` unread
     - Listed with reasons in ``26448a3``.
   * - crossings
     - 301 crossings with no entry
     - Listed by scheme in ``26448a3``.
   * - record
     - no ``runs/signoff.csv``
     - The next full run records it.
   * - goals
     - 49,065 cycles against 32,000
     - Open: the four-lane bound, see ``synthesis-1.rst``.

A later partial run at ``c44e7a0`` (``--only equiv,rtl,electrical,timing``,
30 min) passed all ten of those checks, with setup +74.5 ps at SS and hold
+14.9 ps at FF.

Not checked: the views against the layout, and the routed design after the
floorplan fix, which the next full run covers.
