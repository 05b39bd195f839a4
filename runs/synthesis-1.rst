Trial synthesis and the lane count
==================================

The first synthesis of the full design was run for both lane counts that keep
every lane busy, with ``make cells-by-unit LANES=4`` and ``make
cells-by-unit LANES=2`` (unit borders kept, slow corner, 943 ps). Both met the
clock in the synthesis estimate with 0 ps to spare.

============== ============ ============
Unit           LANES = 4    LANES = 2
============== ============ ============
gpa_strip      23,432       19,449
gpa_twiddle    17,443       11,664
gpa_lane       4 x 6,396    2 x 6,485
gpa_stream     12,672       12,749
gpa_seq        1,844        1,675
gpa_regs       1,389        1,415
gpa_link       1,001        998
gpa_passthru   1,060        1,060
other          22           22
Total cells    84,450       62,004
Registers      21,795       16,988
Area um2       40,304       36,795
============== ============ ============

The area includes the 18 macros (27,703 um2). Two lanes come nearer the
planned 52,000 cells, 19% over it against 62% for four lanes, so ``LANES`` is
set to 2 in ``rtl/gdynia_pa.sv``. The strip memory and the twiddle unit, which
carry a station set and a factor generator for every lane, shrink with the
lanes. The stream unit, the banks' stations and the pass-through do not.

With two lanes the schedule's arithmetic floor at n = 2^12 is 45,056 cycles.
The testbench's workload run measured 49,078 cycles for the first block after
reset (``FIGURE block4k_cycles``, including about 1,000 cycles of twiddle table
fill) and 48,108 to 48,118 for each
later block. The requirement scales as
128,000 / LANES cycles, which is 64,000 at two lanes, so the block meets it.
The specification's goal ``bench_block4k_cycles`` states the four-lane bound of
32,000 and is therefore missed. The miss is listed in ``signoff/pending``
because the locked goal states the bound for four lanes only.

The die follows from this synthesis: (27,703 + 9,092) um2 / 0.52 gives about
70,800 um2, or 376 x 188 um at 2:1, within 1% of the plan's 378 x 189 um.
