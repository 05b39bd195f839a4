Runs
====

Each row is a run of the flow that decided something. Its record gives the
reports' lines, the cause and what followed. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, and hold
at the corner named. DRC counts the sign-off deck's markers.

=========== ======= =========== ======== ===== ================ =========== ===== ===============
Run         LANES   Stage       WNS (ps) TNS   Hold (ps)        Overflow    DRC   Area (um2)
=========== ======= =========== ======== ===== ================ =========== ===== ===============
placement-1 4       placement   +30.4    0     -7.6, ideal      not routed  n/a   43,507
synthesis-1 2 and 4 synthesis   0 (est.) n/a   n/a              n/a         n/a   36,795 / 40,304
placement-2 2       placement   +58.3    0     repaired, ideal  not routed  n/a   39,313
signoff-1   2       sign-off    +65.0    0     +15.0 at FF      1 to 6 (M2) 461   41,040
signoff-2   2       sign-off    +46.5    0     +14.7 at FF      1 gcell     430   41,196
grid-2      2       grid, ir    +60.3    n/a   +14.5 at FF      n/a         0     n/a
grid-3      2       grid, ir    +32.8    n/a   +15.2 at FF      n/a         41    n/a
layout-3    2       layout      +28.8    0     +15.1 at FF      0           0     41,295
signoff-3   2       sign-off    +35.6    0     +13.6 at FF      0           0     41,107
release-1   2       release     +35.6    0     +13.6 at FF      0           0     41,107
eco-1       2       ECO, both   +35.6    0     +13.6 at FF      0           0     41,111
release-2   2       release     +35.6    0     +13.6 at FF      0           0     41,111
grade-1     2       global rte  -27.9    n/a   +15.0 at FF      0           n/a   n/a
grade-1     2       global rte  -1.4     n/a   +15.0 at FF      0           n/a   n/a
grade-2     2       global rte  -35.0    n/a   +15.0 at FF      0           n/a   n/a
grade-3     2       ECO stage   -15.0    n/a   +15.0 at FF      0           n/a   n/a
grade-4     2       ECO stage   +21.0    n/a   +15.1 at FF      0           n/a   n/a
grade-5     2       sign-off    +28.8    0     +13.3 at FF      0           0     40,906
release-3   2       release     +28.8    0     +13.3 at FF      0           0     40,906
spares-2    2       ECO stage   +22.0    0     +15.4 at FF      0           n/a   41,305 (flow)
spares-3    2       sign-off    +4.7     0     +14.9 at FF      0           0     41,023
spares-4    2       sign-off    +4.9     0     +15.1 at FF      0           n/a   41,247
spares-5    2       sign-off    +4.9     0     +15.1 at FF      0           0     41,247
release-4   2       release     +4.9     0     +15.1 at FF      0           0     41,247
eco2-2      2       sign-off    +5.0     0     +15.1 at FF      0           0     41,247
release-5   2       release     +5.0     0     +15.1 at FF      0           0     41,247
lp-2        2       sign-off    +18.2    0     +14.7 at FF      0           0     42,034
lp-3        2       ECO stage   +25.8    0     +15.0 at FF      0           n/a   n/a
lp-4        2       sign-off    +33.5    0     +14.7 at FF      0           0     41,373
lp-5        2       sign-off    +33.5    0     +14.7 at FF      0           0     41,373
release-6   2       release     +33.5    0     +14.7 at FF      0           0     41,373
lanes4-1    4       clock tree  -82.4    -388  +5.2 at FF       4 gcells    n/a   45,817 (flow)
lanes4-1    4       clock tree  -111.2   -386  -13.2 at FF      3 gcells    n/a   46,290 (flow)
lanes4-1    4       ECO stage   +15.4    0     +15.1 at FF      0           0     46,925 (flow)
lanes4-2    4       sign-off    +11.8    0     +14.9 at FF      0           0     47,205 (flow)
lanes4-3    4       global rte  n/a      n/a   n/a              3 gcells    n/a   n/a
lanes4-3    4       ECO stage   -7.5     -0.18 +15.2 at FF      0           0     47,177 (flow)
lanes4-3    4       global rte  n/a      n/a   n/a              1 gcell     n/a   n/a
lanes4-3    4       sign-off    +11.6    0     +14.5 at FF      0           0     46,996 (flow)
release-7   4       release     +11.6    0     +14.5 at FF      0           0     46,996 (flow)
lanes4-4    4       sign-off    +11.6    0     +14.5 at FF      0           0     46,996 (flow)
lanes4-5    4       sign-off    +11.6    0     +14.5 at FF      0           0     46,996 (flow)
=========== ======= =========== ======== ===== ================ =========== ===== ===============

Areas include the 18 macros (27,703 um2). ``synthesis-1`` gives the
synthesis estimate at both lane counts; its record holds the cells by unit and
the choice of two lanes.

``grid-2`` and ``grid-3`` are the power-grid trials of
``power-grid-trial.rst``, judged on the grid, the drop and the DRC only.
``layout-3`` is the changed floorplan and grid of ``layout-3.rst``, judged on
the layout classes; its WNS and hold are the flow's figures after the ECO.
``signoff-3`` is the full run of the release commit (``SIGNOFF PASS``), and
``release-1.rst`` records the release run and the views read back.
``eco-1`` is the full run of release 1.1 (``make signoff`` of both
configurations, ``SIGNOFF PASS`` for each); its figures are those of the
changed layout, and its record gives the cells added and the nets rerouted.
``release-2.rst`` records the release run of 1.1 and its views against 1.0's.

The ``grade-*`` rows are the 1.2 GHz grade (release 2.0), timed at 833 ps.
``grade-1`` is the first placement without levers, on the grade's own pins
(first row) and on release 1.1's (second row); ``grade-2`` to ``grade-4``
are the lever runs on the grade's own pins, each row giving the best judged
run of its record (2b, 3h, 4c); ``grade-5`` is the lever set on release 1.1's
pins and the full run of ``make signoff`` that signed off all three
releases, with its figures from the grade's sign-off; ``release-3.rst``
records the release run of 2.0. Their records give the
class table of every judged run.

``spares-1`` is the plan of release 2.1's spare field and holds no run.
``spares-2`` is release 2.1's first run, whose netlist the sign-off command
could not read (its figures are the flow's); ``spares-3`` the second, which
failed only the sign-off ``electrical`` check; ``spares-4`` the third, whose
sign-off ran only the checks that its change could move; and ``spares-5``
the full run of ``make signoff`` that signed off all four releases;
``release-4.rst`` records the release run of 2.1.

``eco2-1`` is the plan of release 2.2's metal-only change and holds no run; its scratch trials are
noted in it. ``eco2-2`` is the full run of ``make signoff`` that signed off all five releases, with
releases 2.1 and 2.2 signed off by their own targets in the same build folder after the disk filled;
its figures are release 2.2's; ``release-5.rst`` records the release run of 2.2.


``lp-1`` is the plan of release 3.0, the low-power respin, and holds no run; its scratch trials are
noted in it. ``lp-2`` is the full run of ``make signoff`` on ``69f7887``, which signed off releases
1.0 to 2.2 and failed release 3.0 (its figures are release 3.0's, with the AXI ready class as the
worst path). ``lp-3`` holds the layouts after it and the three attempts on the AXI ready class, with
the last attempt's flow figures. ``lp-4`` is release 3.0's sign-off by ``make signoff-3.0`` on
``f65d508``. ``lp-5`` is the full run of ``make signoff`` on release 3.0's release commit ``5e638b1``,
which signed off all six releases in one piece; its figures are release 3.0's, equal to those of
``lp-4``. ``release-6.rst`` records the release run of 3.0 on ``5e638b1``.

``lanes4-1`` is the plan of release 4.0, the four-lane derivative. Its three rows are the trial in
release 3.0's floorplan (stopped at global route by its overflow, timing from the tree stage, TNS
in ns), the trial with 15 um channels alone, and the chosen floorplan (15 um channels and the row
buffers one step higher) after its second ECO round, with the router's own violation count in the
DRC column; the area is the flow's placed design area with the macros. ``lanes4-2`` is the full run of ``make signoff``
on ``f24f5a5``, which signed off all seven releases in one piece; its figures are release 4.0's.

``lanes4-3`` is release 4.0 laid out again after the register file's held-take flop
(``rtl-change-6.rst``). Its four rows are the runs of its record: the first stopped at global route
by its overflow, the second (row buffers two steps up) missed ``scan_en`` after its second ECO round
(TNS in ns, router violations in the DRC column), the third (with the shallower ``scan_en`` tree)
stopped at global route, and the fourth (row buffers three steps up) is the layout whose sign-off by
``make signoff-4.0`` on ``ceef41f`` gives the row's figures. ``release-7.rst`` records the release run of 4.0 on
``1a9d58c``.

``lanes4-4`` is the full run of ``make signoff`` on ``475681a``, in which releases 1.0 to 3.0
passed and the kernel ended release 4.0's sign-off for want of memory; its row is release 4.0's
sign-off by ``make signoff-4.0`` run again alone in the same build folder, whose figures equal
those of ``lanes4-3``.

``lanes4-5`` is the full run of ``make signoff`` on ``522b00f``, with release 4.0's sign-off alone
on the machine, in which all seven levels passed; its row is release 4.0's sign-off in that run,
whose figures equal those of ``lanes4-3``.
