RTL change 5: four lanes
========================

Release 4.0 is release 3.0's block with four butterfly lanes in place of two, for twice the key
rate in release 3.0's place in the chip. The reason is the plan of ``runs/lanes4-1.rst``. The change
is one patch of release 3.0's sources, ``lanes4/rtl.patch``. No other RTL line changes, since the
lane count is the design's sizing parameter and every unit that depends on it is written for it.

Change
------

- ``gdynia_pa``: ``LANES`` becomes 4. The lanes, their factor generators and the crossbar's lane
  side are generated per lane, so each doubles.
- ``gpa_regs``: ``ID_REVISION`` becomes 8'h05, which the revision cells turn into bits 0 and 2 on
  their tie-high cells; the ID reads 0x4750_4105.

The bench's patch, ``lanes4/tb.patch``, changes the expected ID alone. The bench at four lanes
passes on the RTL in the sign-off command's function checks (lock, design and bench, 16 of 16, all
12 tests), with the first 4,096-bit block at 25,345 cycles against the bound of 32,000
(``make lanes4-function`` on ``f24f5a5``'s sources). The hazard check holds 32 frames in each
4,096-bit block, all in P4, as the reference model counts them (``make lanes4-holds``), and the
bank latency benches give six cycles from every bank to lanes 0 to 3 and both stream channels on
the RTL (``make lanes4-check-bank-latency-rtl``).

Synthesis
---------

.. table:: Release 4.0's RTL against release 3.0's, synthesized at the grade's clock (``make lp-synth`` and ``make lanes4-synth``, commit ``7a24cb3``)

   ========================  ============  ============
   Synthesis                 Release 3.0   Release 4.0
   ========================  ============  ============
   Cells                     61,418        84,089
   Registers                 16,999        21,806
   Clock gates               45            53
   of them memory gates      26            26
   Area (um2)                36,793.4      40,401.7
   of it standard cells      9,090.4       12,698.7
   ========================  ============  ============

The eight new register-group gates are those of lanes 2 and 3: each lane's own gate and its factor
generator's two context gates and run gate.
Synthesis met the clock by its layout estimate with 0 ps to spare; the latest path runs from a
lane's x operand staging to its multiplier's input register (``g_lane[1].u_lane.x_word`` to
``mul_a_q``), as at two lanes.

.. table:: Cells and area by unit, from the build that keeps the unit borders (``make lp-cells-by-unit LANES=2`` and ``make lanes4-cells-by-unit LANES=4``; areas include the unit's macros)

   =====================  =========  ===========  =========  ===========
   Unit                   3.0 cells  3.0 (um2)    4.0 cells  4.0 (um2)
   =====================  =========  ===========  =========  ===========
   lanes, each            6,475 to   1,019.4 to   6,524 to   1,024.7 to
                          6,525      1,023.1      6,574      1,027.9
   lanes, all             13,000     2,042.5      26,183     4,102.6
   twiddle unit           11,626     4,763.6      17,808     5,691.7
   strip memory           19,460     25,249.3     23,482     25,849.0
   stream unit            12,456     3,975.2      12,544     3,974.7
   sequencer              1,651      236.0        1,836      263.5
   register file          1,399      190.6        1,404      191.4
   link                   998        145.6        999        145.6
   pass-through           1,060      177.7        1,060      177.7
   reset synchronizers    2          0.8          2          0.8
   top                    20         1.4          20         1.4
   all                    61,674     36,783.6     85,340     40,399.1
   =====================  =========  ===========  =========  ===========

This build keeps the unit borders and does not keep the revision cells by name, so its totals
differ from the flat synthesis by 0.4% (release 3.0) and 1.5% (release 4.0) in cells. Without their
macros the units take: twiddle unit 1,652 um2 at two lanes and 2,580 at four (two more factor
generators and the power unit's wider schedule), strip memory 2,905 and 3,505 (the crossbar's read
side to six destinations and its write side from six sources), and stream unit 1,728 in both. The
trial synthesis at 943 ps gave 84,450 cells at four lanes; this one at 833 ps gives 84,089.

Not run on this change
----------------------

- The reference RTL of release 4.0 was not proved against release 3.0's by equivalence, since the
  lane count changes the function's timing: blocks take other cycle counts. The equivalence of
  release 4.0's netlists with its own RTL is the sign-off command's.
