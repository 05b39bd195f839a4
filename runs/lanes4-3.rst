Lanes4 3: release 4.0 laid out again with the held-take flop
=============================================================

Release 4.0's register file changed after its sign-off (``runs/rtl-change-6.rst``), and release 4.0
had not been made, so it was laid out anew from synthesis by the same stage scripts rather than
changed in metal. The change is one flop, but synthesis now keeps its medium-effort build, with
86,427 cells against 84,089, and the placement that follows is a new one. Four runs of
``make lanes4-views`` on CPUs 0 to 7 with eight threads led to the layout that was signed off.

.. table:: The runs, worst figures of the flow's class table (setup at SS, hold at FF)

   ===  ======================================  ========  ===============  ==============  ============
   Run  Settings against ``runs/lanes4-1.rst``  Overflow  Global route     Finish stage    Result
   ===  ======================================  ========  ===============  ==============  ============
   1    none                                    3 gcells  not timed        not reached     stopped at
                                                                                           global route
   2    row buffers two grid steps              0         -50.1 ps setup,  -7.5 ps setup   one class
        up (15.12 um)                                     +6.9 ps hold     (``scan_en``),  missed
                                                                           +15.2 ps hold
   3    run 2 and ``scan_en``'s tree            1 gcell   not timed        not reached     stopped at
        one level shallower                                                                global route
   4    run 3 with the row buffers              0         -6.9 ps setup,   +10.3 ps setup  every class
        three steps up (17.28 um)                         -23.6 ps hold    (``scan_en``),  met
                                                                           +15.2 ps hold
   ===  ======================================  ========  ===============  ==============  ============

Run 1 overflowed the three gcells that release 4.0's own trial overflowed: horizontal, under row
buffer 3 at x 172.7 to 175.6 um and y 1.7 to 7.4 um, where the AXI read data pins fan out to their
port registers beneath the row buffers. Release 4.0's plan cleared them by raising the row buffers
one grid step (2.16 um), and the larger netlist takes that margin back. Run 2 raised the row by a
second step and routed with no overflow.

Run 2 closed every class at the finish stage but one. Func-mode ``scan_en`` missed its 833 ps bound
into lane 0's operand stations by 7.5 ps after both ECO rounds; the ECO's setup repair upsized 19 of
the tree's buffers and stopped there, since the tree's nets are kept from repair:

.. code-block:: text

   scan_en (in)                                  509.60
   scan_en_tree_root/Y (BUFx12f_ASAP7_75t_SL)    535.58   at x 257.2, y 185.0 um
   scan_en_tree_repeat_0/Y                       569.70   x 193.6, y 171.7
   scan_en_tree_repeat_1/Y                       602.61   x 128.6, y 144.5
   scan_en_tree_4_0/Y                            644.33   x 122.4, y 45.9
   scan_en_tree_3_2/Y                            699.52   x 157.8, y 27.5
   scan_en_tree_2_11/Y                           736.04
   scan_en_tree_1_45/Y                           765.91
   scan_en_tree_0_365/Y                          796.11
   g_lane[0].u_lane.operand_q[2][19]/SE          798.10   required 790.62, slack -7.48

The tree had five levels of buffers under its root (2,048, 256, 64, 16 and 4), each level splitting
its loads in two by halving their box, with its buffer at its group's centre. The top level's
buffer for the west half stood at the west half's centre, so the trunk to lane 0 ran 135 um west and
came back 36 um east, through eight stages in 288 ps. With eight branches from level 2 up (levels
counted from the leaves, as the flow's log does; runs 3 and 4), the tree has four levels (2,048, 256,
32 and 4) and the root drives level 3 itself.
That took ``scan_en`` at global route from -33.7 ps (run 2) to -6.9 ps (run 4), and to +10.3 ps
after the ECO rounds.

The new tree moved the placement, and run 3 left one gcell of overflow in the same band (x 174.4 um,
y 13.7 um). Run 4 raised the row buffers by a third step, to 17.28 um above the core's south edge,
and routed with no overflow. The hold at the AXI ready inputs (-23.6 ps at global route) is mended
on the capturing branches in the ECO stage, as in release 3.0 and in release 4.0's plan.

.. table:: Path classes at the finish stage, run 4 against release 4.0's layout of ``runs/lanes4-2.rst`` (ps, setup at SS, hold at FF)

   =======================  =====  ==================  =======
   Class                    Check  ``runs/lanes4-2``   Run 4
   =======================  =====  ==================  =======
   lane multipliers         setup  +38.9               +50.1
   factor multipliers       setup  +51.1               +49.8
   power multiplier         setup  +44.7               +49.1
   func scan enable         setup  +15.4               +10.3
   AXI ready inputs         setup  +26.3               +25.3
   pass-through output hop  setup  +68.2               +81.9
   pass-through input hop   setup  +64.9               +30.3
   AXI other inputs         setup  +159.8              +106.5
   AXI outputs              setup  +162.3              +107.5
   AHB and ``irq``          setup  +202.0              +212.5
   strip stations           setup  +77.1               +72.1
   strip stations           hold   +16.1               +17.2
   clock gating             setup  +24.6               +53.8
   clock gating             hold   +75.3               +77.8
   outside the classes      setup  +24.1               +25.1
   all paths                hold   +15.1               +15.2
   =======================  =====  ==================  =======

The flow's area is 46,996 um2 against 47,205 um2.

Sign-off
--------

``make signoff-4.0 SIGNOFF_FLAGS=--record CPUS=0-7`` on run 4's layout (commit ``ceef41f``, with
release 3.0's layout rebuilt beside it to its DEF of ``runs/lp-5.rst``, md5 ``72a2ea4f``) ran from
02:17 to 03:20 UTC and passed, with every own check:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 356 s
   PASS  slack        42 of 42 items passed, 1577 s
   PASS  power        4 of 4 items passed, 1918 s
   PASS  gatesim      24 of 24 items passed, 2395 s
   PASS  drc          3 of 3 items passed, 2950 s
   PASS  mutants      2 of 2 items passed, 3009 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_block4k_cycles=25345 synth_cells=86409 die_area_um2=72261 core_area_um2=69816
     cell_area_um2=19032 wire_length_um=1.4319e+06 power_mw=159.88 period_ns=0.833
     setup_slack_ns=0.011638 hold_slack_ns=0.014458 ...
   SIGNOFF PASS gdynia_pa_lanes4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``crossings`` takes the pin's load on ``u_take_held`` by the listed scheme ``other``, and ``gatesim``
runs the bench's new reset checks on the synthesized and final netlists from three random starts and
from all ones. The run wrote release 4.0's row of ``runs/signoff.csv`` anew (``--record``).

.. table:: Release 4.0's sign-off figures before and after the change

   ========================  ==================  ==================
   Figure                    ``runs/lanes4-2``   This run
   ========================  ==================  ==================
   first 4,096-bit block     25,345 cycles       25,345 cycles
   setup at SS               +11.8 ps            +11.6 ps
   hold at FF                +14.9 ps            +14.5 ps
   workload power at TT      161.2 mW            159.9 mW
   synthesized cells         84,071              86,409
   cell area                 19,241 um2          19,032 um2
   wire length               1.398 m             1.432 m
   ========================  ==================  ==================
