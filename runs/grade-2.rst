Grade 2: SLVT by cone
=====================

Lever 1 of the grade's plan (``runs/grade-1.rst``): the cells of named cones take the SLVT twin
of their LVT master (``flow/vt_cones.tcl``, setting ``vt_cones`` in ``flow/grade_1200.tcl``).
A cone is the combinational fan-in of registers named by pattern, back to registers, macros and
ports, or the combinational fan-out of input ports forward to registers and macros; registers,
clock gates, macros and clock nets never change. The cones: the five multipliers' registers
(``g_lane*.u_lane.u_mul.*``, ``u_twiddle.g_lane*.u_facgen.u_mul.*``,
``u_twiddle.u_powers.u_mul.*``), the fan-out of ``scan_en``, and the fan-out of
``axi_awready``, ``axi_wready`` and ``axi_arready``. The strip stations are in none of them.

Both runs are on floorplan A (the grade's own pins, ``runs/grade-1.rst``), each judged at global
route by the stage's class table (``build/g1200/route/reports/classes.txt``, read from the run's
reports). The settings of these runs were not committed one by one; each is described here, and
the committed flow holds the last of them.

Run 2a: cones swapped once, before repair
-----------------------------------------

Change: the cones were swapped after repair_design at placement, and again before the setup repair
of the clock tree and global route stages.

What the reports showed: placement's setup repair sized every cell together, with 17,207 Vt
changes, and gave most cone cells back their LVT masters where the slack with ideal clocks allowed
it: SLVT stood at 10.3% of the cells after placement, and the clock tree stage swapped 6,863 cone
cells again. The factor and power multipliers came out worse than without the lever.

Run 2b: cones swapped again after each setup repair
---------------------------------------------------

Change: each stage swaps the cones before its setup repair and again after it, before hold repair,
so that every stage ends with the cones on SLVT and hold is repaired on the final masters. The same
run carried the first planned tree of ``scan_en`` (``runs/grade-3.rst``, run 3a), which
changes only that net.

Result: the multipliers gained 53 to 93 ps at global route over A and met with +31.3 ps or more;
``scan_en`` did not (``runs/grade-3.rst``). The cones held 9,143 to 9,279 cells
(multipliers), 2,300 (scan_en) and 2,058 (AXI ready inputs) in the stage logs of run 2a.

.. table:: Worst slack of each class (ps) at global route on floorplan A

   =====================  ===========  ======  ======
   Class                  A, no lever  2a      2b
   =====================  ===========  ======  ======
   lane multiplier        -19.4        -11.3   +65.8
   factor multiplier      -27.9        -36.7   +65.2
   power multiplier       -22.1        -36.3   +31.3
   ``scan_en`` in func    -13.1        -28.0   -35.0
   AXI ready inputs       +29.4        +14.4   +43.1
   pass-through output    +18.5        +8.0    +20.6
   pass-through input     +56.6        +74.2   +61.6
   other AXI inputs       +216.2       +163.3  +212.2
   AXI outputs            +209.9       +175.2  +180.6
   AHB-Lite and ``irq``   +316.9       +302.5  +280.5
   strip stations         +107.9       +108.4  +107.2
   strip stations (hold)  +15.1        +15.0   +15.0
   all paths              -27.9        -36.7   -35.0
   all paths (hold)       +15.0        +15.0   +15.0
   =====================  ===========  ======  ======

In the later runs the power unit's operand registers (``u_twiddle.u_powers.operand_*``) joined
the multiplier cone, because the power class's worst path ran from the table fetch into them, outside
the cone (run 3h, ``runs/grade-3.rst``). The share by unit of the final layout is in
``runs/grade-5.rst``.
