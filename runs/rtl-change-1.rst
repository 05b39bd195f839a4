RTL change 1: lane operand staging
==================================

Review finding R-3 found two open values in the lane's operand staging
(``rtl/gpa_lane.sv``). The y staging had eight words but only seven were ever
written, so each shift moved the undriven eighth word into the seventh. Two of
the four in-word word selections were written as an index computed from the
span, and the reference for the equivalence check read them as shifts over a
shortened array, where the largest index falls past the end. Both values are
never used by the datapath, but the equivalence step needed ``golden_x:
dont_care`` to pass them, and a reader saw an undriven register.

The y staging now has seven words and the shifts stop at the last one. The
in-word butterflies take their lower and upper words by span from constant
indices, with the same positions as before.

Findings of the reference writer on the RTL (open values only):

================================  ===========================================  ============================
Finding                           Before (``d8cd319``)                         After
================================  ===========================================  ============================
undriven                          ``g_lane[0..1].u_lane.y_word[7][22:0]``      none
x, index past a bound             ``Index in gdynia_pa`` (``gpa_lane``)        none
x, constant                       ``Const in gdynia_pa`` (parallel case        unchanged
                                  defaults in ``gpa_stream``, ``gpa_regs``
                                  and ``gpa_link``, unreachable)
================================  ===========================================  ============================

Function and equivalence after the change:

========================================  ===================================================
Run                                       Result
========================================  ===================================================
``make ci-function`` (sign-off lock,      PASS, 5 passed; bench 14 of 14 items,
design, bench, coverage, mutants)         ``block4k_cycles`` 49,065
Coverage                                  lines 99.58% (1,642 of 1,649), branches 99.38%
                                          (637 of 641)
Mutants                                   28 of 30 caught (all), 16 of 20 (control)
Synthesis                                 61,524 cells, 16,988 registers, clock met by the
                                          synthesis estimate with 5 ps to spare
Equivalence, placed netlist               EQUIVALENT in 19 s, mode strict, free registers,
                                          without ``golden_x: dont_care``
========================================  ===================================================

The mutant draw follows the RTL, so it drew other points than before. Its
survivors are listed in the README with the rest of the bench's weaknesses.
