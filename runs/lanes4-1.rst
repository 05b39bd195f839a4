Lanes4 1: the plan of release 4.0, the four-lane derivative
===========================================================

Release 4.0 is release 3.0's block with four butterfly lanes in place of two, at 1.2 GHz, in
release 3.0's outline, pins and pin order. The first 4,096-bit block must take at most 32,000
cycles (release 3.0: 49,023), the workload at most 180 mW and 15,000 nJ, and every limit of the
grade holds. This record gives the size, the trial of the four-lane netlist in release 3.0's
floorplan, the floorplan chosen from it, the power estimate, the repair buffers by cause, the tree
plan and the full run's schedule.

The trials and the chosen layout were built with the settings committed in ``7a24cb3`` (chosen
layout) and with release 3.0's settings (trial 1). The full run of seven levels was started on
``f24f5a5`` before this record was committed, so the record did not precede the first judged run;
none of that run's results had been read when it was written.

Size (L4-1)
-----------

The derivative's synthesis (``runs/rtl-change-5.rst``) has 84,089 cells and 12,699 um2 of standard
cells against release 3.0's 61,418 and 9,090 um2, with 21,806 registers against 16,999. Its own
starting utilization in the frozen outline is (27,703 + 12,699) / 72,261 = 55.9%; the floorplan
check now reports it beside the 51.5% that the frozen outline's cell area of 9,525 um2 gives.

The central region between the inner banks' halos is 188.7 x 185.8 um in release 3.0's floorplan,
35,050 um2, of which 7,407 um2 lie under the tables and row buffers with their halos, which leaves
27,643 um2 of room (``make lanes4-regions``, ``scripts/report_regions.py``).

.. table:: Central region and outer channels (standard cells without fill, by cell centre)

   ========================================  ==============  ==============  ==============
   Figure                                    3.0 finished    Trial 1 placed  Chosen, placed
   ========================================  ==============  ==============  ==============
   Central region width (um)                 188.7           188.7           208.6
   Room (um2)                                27,643          27,643          31,335
   Cells in it (um2)                         12,669          12,605          14,463
   Filled                                    45.8%           45.6%           46.2%
   Bins of 10.8 um: mean, 95th pct, highest  46, 64, 95%     45, 55, 60%     46, 55, 58%
   West and east channels filled             5.0, 9.6%       32.5, 31.4%     25.1, 23.7%
   Lane-side cells in channels and gaps      5 um2           1,845 um2       1,099 um2
   ========================================  ==============  ==============  ==============

Release 3.0's central region holds 12,669 um2 at the end (46%), as the plan expected. The derivative
did not fill it to the expected 65% at placement. The placer kept the central density near release
3.0's and pushed the growth into the channels and the bank gaps instead, which the density target of
0.60 allows, since the average over the core is 52%.

Trial in release 3.0's floorplan
--------------------------------

Trial 1 placed, clocked and routed globally the four-lane netlist with release 3.0's settings
(``make lanes4-global-route``, 2 minutes to global route). Its placement picture
(``runs/lanes4-1-trial.png``) has the cells coloured by unit: unnamed cells take the unit of the
registers around them.

.. image:: lanes4-1-trial.png

- Factor generators 0 and 2 stood in the west channel and the west gap, half of lane 1 in the east
  channel: 1,845 um2 of the lanes, factor generators and crossbar lane side outside the central
  region.
- Global route ended with 4 gcells of horizontal overflow, and the stage stopped. Three lay at the
  east inner bank's pin face in the gap (x 286, y 87 to 99 um), one at the south edge under row
  buffer 3 (x 175, y 0.6 um), where the AXI read data pins come in. Usage by layer:

  ======  ======  ======  ======  ======  ======
  M2      M3      M4      M5      M6      M7
  ======  ======  ======  ======  ======  ======
  25.3%   29.0%   35.8%   12.8%   36.0%   13.3%
  ======  ======  ======  ======  ======  ======

- The congestion map (``runs/lanes4-1-congestion.png``, each gcell's wires over the tracks of their
  direction on M2 to M7, from the route guides) shows the load along the bank gap's east half and
  under the row buffers.

.. image:: lanes4-1-congestion.png

- Timing after the tree at SS: the func scan-enable class -82.4 ps (to the west outer bank's output
  stations), the gating class -57.5 ps (``scan_mode`` to a bank output gate), and a lane's own
  x-staging to multiplier path -52.0 ps in lane 1, which the placer had split between the centre and
  the east channel. Release 3.0 stood at -46.1, -64.4 and -27.0 ps at the same stage.

A routable central region exists in this outline: the overflow was four gcells outside the central
region, and the placement density inside it stayed under 60% in every bin. The fallback outline was
not taken.

The floorplan chosen
--------------------

Two changes, each from the trial, and no sweep.

#. Outer channels of 15 um (25 before). Release 3.0's channels are 5% and 10% full at the end, and
   the trial filled them with lane-side cells. Each micrometre off both channels gives the central
   region about 372 um2, so 10 um give 3,697 um2 and a central region 208.6 um wide. The inner
   columns move out to x 50.544 and 296.352 um. The outer banks' wires still climb from their M4
   pins to M6 in the channel: about 1,044 wires a side (two banks' write data, read data and
   control) and the 265 pass-through wires, against 312 M5 tracks across a 15 um channel, each of
   which carries many short climbs along its 185.8 um, and about 2,600 M6 tracks over the two inner
   banks that they then cross, as before. The spare grid's columns follow the channels' middles (x
   42.98 and 337.17 um, pitch 36.77 um across).
#. Row buffers one macro grid step higher (``rowbuf_lift`` 12.96 um, 10.8 before). With the wider
   channels the second trial (15 um channels alone) still had 3 gcells of horizontal overflow, all
   under row buffer 3 at y 1.7 to 9.1 um, where the AXI read data pins (x 165 to 185 um) fan out to
   their port registers in the band beneath the buffers. A fifth more height gives that band a fifth
   more horizontal tracks. The first layout with both changes routed globally with 0 overflow.

The lanes, factor generators and the crossbar's lane-side stations (``xbar_out_q`` of each lane)
are left to timing-driven placement in the central region, as in release 3.0. In the chosen layout
(``runs/lanes4-1-chosen.png``) lanes 0 and 3 stand north of the crossbar, lanes 1 and 2 in the
north-east of the central region, and the crossbar's read side in the middle above the row buffers.
Factor generators 1 and 3 stand beside the power unit west of the tables, and factor generators 0
and 2 still reach into the west channel and the west gap (860 um2). No fence was set for them: the
chosen layout closed every class at the ECO stage (below), and a fence would move the lanes that
now meet the clock.

.. image:: lanes4-1-chosen.png

The placement density target (0.60) and the cell padding (one site each side) stay release 3.0's.

.. table:: The chosen layout, stage by stage (``make lanes4-finish`` on ``7a24cb3``'s settings, worst class figures at SS and hold at FF)

   ==================  ===========  ===========  =========  ==========  ===========  =========
   Stage               Setup (ps)   TNS (ns)     Hold (ps)  Scan en.    AXI ready    Overflow
   ==================  ===========  ===========  =========  ==========  ===========  =========
   placement           -31.2        -1.54        n/a        n/a         n/a          n/a
   global route        -32.9        -5.69        -18.2      -32.9       +41.7        0
   ECO (2nd round)     +15.4        0            +15.1      +15.4       +26.3        0
   ==================  ===========  ===========  =========  ==========  ===========  =========

.. table:: Station hops and other classes after the ECO stage against release 3.0's finished layout (flow's own reports)

   ===========================  ==============  ==============
   Class                        3.0             4.0
   ===========================  ==============  ==============
   strip stations, setup (SS)   +82.8           +77.1
   strip stations, hold (FF)    +18.8           +16.1
   lane multipliers             +72.0           +38.9
   factor multipliers           +68.4           +51.1
   power multiplier             +45.4           +44.7
   func scan enable             +34.5           +15.4
   AXI ready inputs             +25.8           +26.3
   pass-through output hop      +37.2           +68.2
   pass-through input hop       +70.5           +64.9
   gating, setup                +37.9           +24.6
   ===========================  ==============  ==============

The hold at the AXI ready inputs is repaired on the capturing branches in the ECO stage, as in
release 3.0 (G-6), so it stands at -18.2 ps before that stage. The sign-off command's class table
gives each station hop on its own.

Power estimate (L4-2)
---------------------

``make lanes4-power-estimate`` (``scripts/power_estimate.py``) starts from release 3.0's sign-off
output of the full run of ``5e638b1``: its figures and its per-instance table. Every instance is
given to a unit by its name, or by its loads' units if it has none. The lanes, factor generators
and crossbar lane side get twice the copies. Each cell's power is split into a part per cycle (the
clock network, the clock pins of the registers that load every edge, and the macros' full-load
figures), a part that follows the work (the rest of the registers, the logic and the macros' energy
on their enabled edges) and leakage. Per-cycle parts and leakage scale with the copies. Work parts
keep their energy, since the same blocks are transformed and the same data moved, so their power
rises as the time falls. The pass-through, sequencer, link and register file keep their power.

.. table:: Workload power at TT by kind, release 3.0 measured and release 4.0 estimated over 82,000 ns

   ========================  ===========  ============  ============  ==========  ======
   Kind                      3.0 (mW)     4.0 (mW)      4.0 (nJ)      Plan (mW)   Goal
   ========================  ===========  ============  ============  ==========  ======
   macros                    79.2         89.6          7,343         94.1
   clock network             11.1         13.9          1,143         14.3
   sequential                23.3         32.2          2,643         33
   combinational             11.7         19.7          1,612         23.5
   leakage                   2.7          2.8           226           3.5
   overlap of the kinds                                               -2.8
   ``power_mw``              128.0        158.1                       166         180
   ``workload_energy_nj``    20,673       12,967                      13,600      15,000
   ========================  ===========  ============  ============  ==========  ======

The kinds here leave out their own leakage, which has its row. The estimate is 8 mW below the
plan's: 2.3 mW of the 13.0 mW that the plan took for the macros' enabled edges is their leakage,
which does not rise as the time falls; 3.5 mW of the logic is the pass-through's and the control's,
which switch on every cycle; and only the doubled units' standard cells add leakage. At a workload
time of T ns the estimate is 112.7 + 23.1 x 161,483 / T mW and 0.1127 T + 3,724 nJ, so the energy
goal holds up to about 100,000 ns and the power goal down to about 55,400 ns. The sign-off figures
of each layout are measured against this table by the same target. It leaves out the derivative's
own repair buffers and tree beyond release 3.0's scaled with their units, the wider crossbar muxes
at the same energy per access, and glitches; the macro figures rest on the abstract SRAM models.

Repair buffers by cause (G-12)
------------------------------

``make lp-buffers-by-cause`` (``scripts/report_buffers.tcl``) counts the repair cells of a finished
database by the router's names (hold, setup, design-rule and port buffers) and classes each hold
buffer by what its chain feeds: a macro pin, a port path, a scan input, a strip station or a lane's
``operand_q``, or else the unit of its register. ``make lanes4-buffers-by-cause`` gives the same
count on release 4.0.

.. table:: Repair buffers by cause on release 3.0's finished layout (full run of ``5e638b1``) and release 2.2's

   ==============  ======  ==========  ==========  ======  ==========
   Cause           3.0     Share of    Area        2.2     Share of
                           placed (%)  (um2)               placed (%)
   ==============  ======  ==========  ==========  ======  ==========
   station hops    1,913   2.04        150.5       1,218   1.32
   scan hops       11,399  12.18       909.6       10,034  10.92
   port paths      2,108   2.25        174.5       1,837   2.00
   macro inputs    5,116   5.47        433.1       5,825   6.34
   setup repair    5,947   6.35        420.6       5,903   6.42
   other           1,235   1.32        103.5       1,293   1.41
   all             27,718  29.61       2,191.8     26,110  28.40
   ==============  ======  ==========  ==========  ======  ==========

What release 4.0 does about each:

- Scan hops: nothing in this release. A hop between registers of two leaves of the tree needs a hold
  buffer four times in five (6,134 of 7,634 such hops), one on the same leaf one time in four. The
  chains are stitched by location after global placement, before the tree exists; ordering each
  chain by leaf after the tree would leave about 6,000 fewer (computed, not run), but it moves the
  stitching stage behind the tree and was not tried here. At four lanes this cause grows by about
  3,000 cells. It is listed as an open item.
- Macro inputs: the taps of the memory gates are chosen against each macro's own stations (G-11,
  below), which lands the row buffers' and tables' pins on their stations instead of up to 89.5 ps
  before them.
- Station hops: nothing; ``operand_q`` doubles with the lanes.
- Setup repair and port paths: nothing; the setup repair grows with the logic.

The central region had the room for these at placement (46% filled), so none of them was needed
for the lanes' room.

Clock tree (G-11)
-----------------

The tree stage hangs each memory gate's clock input on a copy of a tree buffer and moves the tap up
the tree until the gated pin lands where it should. Release 3.0 measured the pin's lateness against
the registers of the leaf beside which it was hung. Release 4.0 measures it against the macro pin's
own stations: the registers of its clock that launch into its data inputs or capture from its data
outputs, found through the logic (``cts_gate_tap_reference stations`` in
``flow/lanes4_4.0.tcl``; release 3.0's setting stays ``leaf``, so its layout is unchanged). In the
chosen layout 25 of the 26 gated pins were tapped two stages up and row buffer 7's write clock one
stage; each lands within 0.3 to 18.3 ps of its stations' mean at SS in the tree stage's estimate
(banks 0.3 to 7.4 ps, row buffers 3.2 to 18.3 ps, tables 1.1 and 1.7 ps). The insertion report of the sign-off layout gives each pin's
arrival against its stations at SS and FF.

The full run (G-10)
-------------------

Release 3.0's full run took 5 h 39 min for six levels against 2 h 42 min for the run before it.
The logs of that run and the machine's counters give the cause as far as they reach:

- Nothing else shared the machine during the run, and no more than two sign-offs ran at once. The
  release run started 14 s after the first line ended and the first CI run 76 s after the full run.
- Each sign-off did the same work as before but waited for the host. Release 3.0's gate-level
  workload simulation took 43.2 to 43.5 s of CPU in 59 to 61 s of wall time in that run, and 44.4 s
  in 47.9 s alone on one CPU afterwards. Over all simulations longer than 10 s, CPU over wall time
  was 0.88 while one line signed off, 0.75 on CPUs 0-7 and 0.62 on CPUs 8-14 with both lines
  signing off. The second line also ran the sign-off command with 8 jobs on 7 CPUs.
- The machine's 15 CPUs are virtual. Since its boot they had lost 67,600 s to the host (steal), 22%
  of their busy time, as much on CPUs 8-14 as on 0-7, so pinning did not keep the lines apart.
  Memory and disk stalls were 3 s and 12 s for the day.
- Not known: steal and the shared lines explain a factor of about 1.3 on the first line and 1.6 on
  the second, but the sign-offs took about 2.2 times those of the earlier run. That run's machine
  and its per-level times are gone, so the rest cannot be split out.

Mutants, gate-level simulations and DRC windows held 73 to 88% of each sign-off's process time; all
are streams of single-threaded jobs.

.. table:: Stage times of the full run of ``5e638b1`` (s), and the estimate for release 4.0 (1.5 times release 3.0's layout stages and space, 1.3 times its sign-off)

   ==========================  =====  =====  =====  =====  =====  =====  ======
   Stage                       1.0    1.1    2.0    2.1    2.2    3.0    4.0
   ==========================  =====  =====  =====  =====  =====  =====  ======
   synthesis                   31     41     36     36     43     35     53
   placement                   34            40     38            39     59
   clock tree                  32            42     47            45     68
   global route                21            48     52            55     83
   detailed route              52            86     71            100    150
   ECO stages and finish       32     29     69     59     60     58     88
   GDS                         102    101    105    102    105    106    159
   views                       55     55     68     166    299    169    254
   sign-off command            4,422  4,745  5,294  5,971  6,764  6,057  7,874
   own checks                  163    166    163    209    206    270    351
   space (MB)                  6,249  6,034  6,780  7,159  7,006  7,243  10,865
   ==========================  =====  =====  =====  =====  =====  =====  ======

The new schedule (``make signoff``, ``flow/backend.mk``) runs the work as make jobs on two lines
under ``make -j 2``, each line a chain of jobs on its own CPU set. A sign-off waits for its own
layout and for the layout of the release before it (its frozen check and its views), never for
another sign-off, and nothing polls. Each job writes its status, log and times to
``build/signoff_run``, a failed job stops only the jobs that read its layout, and the target fails
at the end if any job failed. It also prints the space taken and the CPU time that the host withheld
over the run.

.. table:: The two lines

   =================  ============================================================================
   Line               Jobs, in order
   =================  ============================================================================
   first, CPUs 0-7    layout 4.0, sign-off 4.0, 2.1, 1.1, 1.0
   second, CPUs 8-14  layouts 3.0, 1.0, 1.1, 2.0, 2.1, 2.2, sign-offs 3.0, 2.2, 2.0
   =================  ============================================================================

On the earlier run's speed (sign-offs at 0.45 of the 5 h 39 min run's) the lines take 3 h 6 min
and 3 h 7 min; on the 5 h 39 min run's speed, 6 h 39 min. Five hours hold when each sign-off takes
at most 0.75 of its time in that run, which depends on the host. The space estimate for seven levels
is 51.3 GB against the 70 GB bound (six levels took 40.5 GB).

Not done before the first judged run
------------------------------------

- No fence or region was set for the lanes or factor generators, and the two factor generators in
  the west channel stay there.
- The scan chains were not reordered by leaf.
- The congestion map and usage by layer were made for trial 1 alone; the chosen layout gives its
  overflow (0 gcells) from the global route stage.
