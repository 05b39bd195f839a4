==========================
Gdynia-PA specification
==========================

Gdynia-PA is the privacy-amplification engine of the QKD post-processing chip. It compresses a
reconciled key block of n bits with a public n-bit seed into r final key bits by the modified Toeplitz
hash, computed as a cyclic convolution with an exact number-theoretic transform. You configure it over
AHB-Lite, start it, and it reads its inputs from and writes its results to external memory through
one 256-bit AXI4 master port. The block also carries a neighbor's 265-bit stream from its west edge
to its east edge through two register stages.

The limits quoted here as the specification's are those in ``signoff/gdynia_pa.limits.toml``, named
by their keys there (for example ``bench_block4k_cycles`` and ``ir_drop_pct``). Figures that are not
yet measured are marked as planned or as estimates.

Function
========

For a key x and a seed v, both of n bits, the output bits are

.. math::

   y_i = x_i \oplus (c_i \;\mathrm{mod}\; 2), \qquad
   c_i = \sum_{j=r}^{n-1} v_{(i-j) \,\mathrm{mod}\, n}\, x_j, \qquad 0 \le i < r .

This is the modified Toeplitz hash (identity matrix beside a Toeplitz matrix) as described in
"High-speed Implementation of FFT-based Privacy Amplification on FPGA in Quantum Key Distribution",
section 2.2, with the Toeplitz part completed to a circulant as in its section 2.3.

The convolution is computed in the field of p = 7 x 2^20 + 1 = 7,340,033. Every c_i is a sum of at
most n - r ones, and n - r <= 2^20 - 256 < p, so the residue equals the integer and y is bit-exact with
any other exact implementation. The number 3 is a primitive root of p. The n-th root of unity is
w_n = 3^((p-1)/n), w_k = w_n^k, and the twiddle tables hold powers of w_1024.

.. table:: Block sizes and per-size constants

   ====  =========  ========  ==========  ==========
   logk  n          w_n       w_n^-1      n^-1
   ====  =========  ========  ==========  ==========
   6     4,096      6111633   4395995     7338241
   7     16,384     46542     6484784     7339585
   8     65,536     2375989   5868226     7339921
   9     262,144    1503366   775574      7340005
   10    1,048,576  2187      4665133     7340026
   ====  =========  ========  ==========  ==========

The block takes n = k x k with k = 2^logk and logk = 6 to 10. The output length r is a multiple of 256
with 256 <= r <= n - 256.

Residues are 23 bits wide and travel in 32-bit containers (bits 31:23 zero). A 256-bit bank word or
AXI beat holds eight residues, residue i in bits 32i+31:32i, so residue i sits at byte offset 4i.
Key, seed and output bits are packed LSB first: bit j is bit (j mod 8) of byte j/8.

Transform
=========

The block is held as a k x k matrix whose element (a, b) is x[a + k*b]. Row a is therefore the
stride-k sequence and column b is contiguous in memory. A forward transform runs k-point transforms on
the rows, multiplies element (a, q) by w_n^(a*q), and then runs k-point transforms on the columns. The
spectrum stays in transposed order, which the pointwise product does not mind. The inverse runs
columns, inverse twiddles and rows, and returns the convolution in natural order, so no transpose step
exists. The factor n^-1 is folded into the seed's twiddles. This is the reordered two-dimensional
transform of the reference paper's section 3.3.

Passes
------

The work is done in five passes over external memory. Each pass is a sequence of strips, and a strip
is eight vectors (rows or columns) of k residues. P1, P2, P3 and P5 have k/8 strips, and P4 has k/4.
W0, W1 and S are scratch areas of 4n bytes each, at bases that you set.

.. table:: Passes and what external memory holds after each

   ====  ====================================  ======================================  ============================
   Pass  Strip s holds (vector v = 0..7)       Lanes compute                           Leaves in memory
   ====  ====================================  ======================================  ============================
   P1    seed rows a = 8s + v                  U[q] = sum_b v[a+kb] w_k^(bq),          W0[a*k+q] = T_seed[a][q]
                                               T[a][q] = U[q] w_n^(aq) n^-1
   P2    seed columns q = 8s + v of W0         F[p'] = sum_a T[a][q] w_k^(a p')        S[q*k+j] = F_seed[brev(j)]
   P3    key rows a = 8s + v, x[j] = 0 for     as P1 with scale 1                      W0[a*k+q] = T_key[a][q]
         j < r
   P4    key columns q = 4s + v (v < 4) and    F_key as P2, Z = F_key S,               W1[q*k+a] = H[a][q]
         their seed columns (v >= 4)           G[a] = sum_j Z[j] w_k^(-a brev(j)),
                                               H[a][q] = G[a] w_n^(-aq)
   P5    rows a = 8s + v of W1                 C[a][b] = sum_q H[a][q] w_k^(-qb)       y bytes at OUT, for bit
                                               = c[a + kb]                             indices below r
   ====  ====================================  ======================================  ============================

Here brev(j) reverses the logk-bit index j. In P5 the lanes hand over the parity bit 0 of each C, and
the stream unit's packer XORs each byte of eight parities with the key byte at the same offset, which
it fetches itself.

Order inside a strip
--------------------

Position j of a vector is its element j, and bank word w of a vector holds positions 8w to 8w+7.

.. table:: Strip order at load and store

   ====  ========================================  ===================  ====================================
   Pass  Load (position j of vector v)             Lanes run            Store
   ====  ========================================  ===================  ====================================
   P1    row a: key or seed bit x[a + k brev(j)]   DIT, then twiddle    position q to W0[a*k+q]
   P2    column q: W0[j*k+q]                       DIF                  position j to S[q*k+j]
   P3    as P1                                     DIT, then twiddle    as P1
   P4    v < 4: W0[j*k+q]; v >= 4: S[q*k+j]        DIF, product with    v < 4: position a to W1[q*k+a]
                                                   v + 4, DIT inverse,
                                                   inverse twiddle
   P5    row a: W1[j*k+a]                          DIF inverse          position j gives bit a + k brev(j)
   ====  ========================================  ===================  ====================================

DIT takes bit-reversed order in and gives natural order out, and DIF the other way round. Loads that
read one residue of each of eight vectors per beat (P2, P4 key columns, P5) pass through the corner
turn in the eight row buffers. The others (P1, P3 bits, P4 seed columns, every store but P5) are
contiguous per vector.

Strip layout and word interleave
--------------------------------

Word w of vector v is held in bank (v + w) mod 8 at address {half, v*(k/64) + (w >> 3)}. Address bit 7
selects the half, so a strip fills at most one half (k words at k = 1024), and the other half is
loaded or stored while the lanes compute. The lanes run in lockstep on different vectors at the same
word index, so in any cycle they address different banks.

.. table:: Example, k = 64 (one word per vector per bank)

   ======  ======  ======  ======  ===  ======
   Vector  Word 0  Word 1  Word 2  ...  Word 7
   ======  ======  ======  ======  ===  ======
   0       B0 @0   B1 @0   B2 @0   ...  B7 @0
   1       B1 @1   B2 @1   B3 @1   ...  B0 @1
   7       B7 @7   B0 @7   B1 @7   ...  B6 @7
   ======  ======  ======  ======  ===  ======

Slot frame
----------

The sequencer keeps a fixed eight-cycle frame that gives each lane two reads and two writes per eight
butterflies and gives the stream unit its slots on the other half. The frame is defined at the SRAM
clock edge, not at the request. A read request is issued two cycles ahead of its edge and a write
request three cycles ahead. No bank ever sees two accesses on one edge, and an assertion on each
bank's ``ce_in`` checks that in every simulation. The stream unit may present a read only in a cycle
where ``st_slot_rd`` is 1 and a write only where ``st_slot_wr`` is 1, and its two channels name
different banks in one cycle.

Read path
---------

A bank read takes exactly six cycles from the lane's request register to the lane's operand register,
for every bank and every lane. The stations are fixed, and none may be added to rescue a placement.

.. table:: Strip bank read path

   =====  ==============================  ==========================================
   Cycle  Station                         Placed
   =====  ==============================  ==========================================
   0      request register                at the lane cluster
   1      bank-side address register      beside the bank's pin face (channel for
                                          outer banks)
   2      SRAM clock edge                 in the macro
   3      bank output register            beside the bank's pin face
   4      crossbar input register         at the lane cluster
   5      crossbar output register        at the lane cluster
   6      lane operand register           in the lane
   =====  ==============================  ==========================================

Cycles 0 to 1 and 3 to 4 each carry a full period of wire, up to about 250 um to the farthest bank
(the outer column's far corner). A write reaches the SRAM edge exactly three cycles after its request.
The stream unit's read data arrives exactly six cycles after its request, on the same path.

Schedule details that follow from the RTL
-----------------------------------------

.. note::

   Provisional. The following are set by the sequencer, lane and stream RTL and are filled in from
   their owners' reports: the position of each lane's and the stream unit's accesses inside the
   eight-cycle frame for each pass kind, the two-vector alternation in P1, P2, P3 and P5, the
   word-driven issue in P4, the stations of the write path, the stream unit's AXI burst lengths and
   their order in each pass (including the split of bursts at 4 KB boundaries and the single-byte
   writes of P5), and the measured overhead per strip and per pass.

Throughput
==========

Each lane does one butterfly or one factor multiply per cycle. Only divisors of the eight-vector strip
keep every lane busy, so LANES is 2 or 4. With lockstep lanes a pass costs

.. table:: Arithmetic cycles per pass

   ====  ======  ============================================
   Pass  Strips  Cycles
   ====  ======  ============================================
   P1    k/8     (k/8) ceil(8/LANES) ((k/2) logk + k)
   P2    k/8     (k/8) ceil(8/LANES) (k/2) logk
   P3    k/8     as P1
   P4    k/4     (k/4) ceil(4/LANES) 2 ((k/2) logk + k)
   P5    k/8     as P2
   ====  ======  ============================================

For LANES = 2 or 4 this sums to 3 (n/2) log2(n) / LANES for the butterflies and 4n / LANES for the four
multiply passes (two twiddles, the pointwise product and the inverse twiddle), so the multiplies take
n cycles at four lanes. A block takes these cycles plus an overhead of strips x (per-strip overhead)
+ 5 x (per-pass overhead). The overhead is not yet measured. Three lanes would take 37,888 cycles at
k = 64 because a strip still needs three rounds of lanes.

.. table:: Arithmetic cycles per block (from ``python3 model/gpa_model.py cycles``), overhead excluded

   ======  =========  ===========  ===========
   k       n          LANES = 2    LANES = 4
   ======  =========  ===========  ===========
   64      4,096      45,056       22,528
   128     16,384     204,800      102,400
   256     65,536     917,504      458,752
   512     262,144    4,063,232    2,031,616
   1024    1,048,576  17,825,792   8,912,896
   ======  =========  ===========  ===========

The specification's ``bench_block4k_cycles`` is at most 32,000 cycles for one 4,096-bit block,
measured from start to done in the testbench's sustained workload with its memory model at the default
latency. Four lanes leave 9,472 cycles for overhead, about 197 per strip over 48 strips. Two lanes
need 45,056 cycles before any overhead and cannot meet that limit, so LANES is 4.

Units
=====

.. table:: Units

   ==============  ======================  ======================================================
   Unit            Module                  Contents
   ==============  ======================  ======================================================
   Stream          ``gpa_stream``          AXI4 master, address generators of the five passes,
                                           bit expansion and 8 x 8 bit transpose, corner turn
                                           through the row buffers, output packer with its XOR
   Lanes           ``gpa_lane`` x LANES    radix-2 butterfly per cycle with a 23-bit modular
                                           multiplier (``gpa_mulmod``, five cycles), word staging
   Twiddle         ``gpa_twiddle``         two twiddle tables filled after reset by its own
                                           multiplier, one factor generator per lane
   Strip memory    ``gpa_strip``           eight strip banks, bank-side stations, crossbar
   Sequencer       ``gpa_seq``             static lane schedule and pass control on ``clk``
   Register file   ``gpa_regs``,           AHB-Lite registers on ``hclk`` and the crossing to
                   ``gpa_link``            ``clk``
   Pass-through    ``gpa_passthru``        two stages for the neighbor's 265-bit bus, no reset
   ==============  ======================  ======================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``gpa_bank``, ``gpa_rowbuf``,
``gpa_twtable``, ``gpa_clkgate``, ``gpa_sync`` and ``gpa_reset_sync``. The planned size is about
52,000 cells (estimate).

Memories
========

.. table:: Macros

   =============  ======================  =====  ==============  ===============================
   Memory         Macro                   Count  Size (um)       Role
   =============  ======================  =====  ==============  ===============================
   Strip bank     fakeram7_256x256        8      33.25 x 84.0    the double-buffered strip
   Row buffer     fakeregfile_128x64      8      8.36 x 33.6     corner turn, both ports on clk
   Twiddle table  fakeram7_64x256         2      33.25 x 46.8    forward and inverse w_1024^e,
                                                                 e < 512, word i holds 8i..8i+7
   =============  ======================  =====  ==============  ===============================

Macro read data is registered inside the macro and is valid only in the cycle after an enabled edge.
The macros are described by abstract and typical-only models, so every figure that rests on them is
an estimate.

Clocks
======

.. table:: Clocks

   =========  ========  ===========================================================
   Clock      Period    Domain
   =========  ========  ===========================================================
   ``clk``    0.943 ns  everything but the register file, and the pass-through
   ``hclk``   2.0 ns    AHB-Lite register file and ``irq``
   =========  ========  ===========================================================

The clocks are asynchronous. Configuration crosses from ``hclk`` to ``clk`` only at START, as a held
word in ``hclk`` flops qualified by a request toggle through a two-flop synchronizer. The core copies
the word into its own flops when it sees the toggle. Done, AXI_ERROR and CYCLES cross back as a held
word and a done toggle. Each held word is stable for at least two periods of the receiving clock
before its toggle can be seen, so its paths are limited to one receiving period (a max-delay exception
with that reason) instead of being timed as synchronous.

Each domain's in-reset state is synchronized into the other. While the other side is in reset, while
the receiver itself is in reset, and for the synchronizer latency after either, a receiver reloads its
last-seen toggle without raising an event. The in-reset flag must reach a receiver no later than any
toggle change that the same reset causes, even where the two crossing wires differ in delay. Each
sender therefore clears its toggle and held word only more than one receiving period after its
in-reset flag rises (three ``clk`` edges on the core side, one and two ``hclk`` edges on the fabric
side).

Resets
======

Each domain has its own active-low reset (``rst_n`` for ``clk``, ``hresetn`` for ``hclk``), asserted
asynchronously at the pin and released through a two-flop reset synchronizer. All other flops use
synchronous reset from the synchronized signal, because the kit's scan flops have no asynchronous
reset. The pass-through stages have no reset. Both clocks must run during either reset.

.. table:: What each reset alone does

   =================  ===========================================  ==========================================
   Reset              Core side (``clk``)                          Fabric side (``hclk``)
   =================  ===========================================  ==========================================
   ``rst_n`` alone    Sequencer, lanes, stream unit and AXI        STATUS.CORE_RESET is 1. A running block is
                      outputs return to idle (every valid low),    cut: BUSY clears, ABORTED and
                      twiddle tables refill after release. The     IRQ_STATUS.ABORT are set. Registers keep
                      NoC port is reset with it. The start         their values. START gets ERROR until
                      receiver reloads, so the last start is       CORE_RESET clears.
                      never repeated.
   ``hresetn`` alone  A running block completes with the           Registers return to their reset values.
                      configuration it copied at start.            BUSY follows the core's busy level until
                                                                   the core is idle. That block's done is
                                                                   discarded: no DONE, no IRQ_STATUS.DONE,
                                                                   CYCLES unchanged.
   Both               Everything returns to reset values.          Everything returns to reset values.
   =================  ===========================================  ==========================================

Minimum lengths
---------------

A reset must be seen by every receiver in both domains before it ends. The needs are set by the
two-flop synchronizers, whose own flops have no reset, by the in-reset flags, and by the receivers'
reload windows.

.. table:: What a reset must cover

   ===========  ===========================================================  ======
   Reset        Need                                                         Cycles
   ===========  ===========================================================  ======
   ``rst_n``    synchronously reset flops clear on the first edge            1 clk
   ``rst_n``    core start receiver flushes its synchronizer (two stages     3 clk
                and one edge of sampling uncertainty) and reloads
   ``rst_n``    the core's in-reset flag is sampled by two hclk edges,       4 hclk
                passes the second stage and is registered by the
                register file
   ``hresetn``  synchronously reset flops clear on the first edge            1 hclk
   ``hresetn``  fabric done receiver flushes its synchronizer and reloads    3 hclk
   ``hresetn``  the fabric's in-reset flag is sampled by two clk edges,      4 clk
                passes the second stage and reaches the start receiver
   ===========  ===========================================================  ======

Each minimum is the larger need of its row group, doubled or more to cover the skew of the reset tree
and the NoC port's own reset synchronizer, and rounded up:

* ``rst_n`` must be low for at least 16 ``clk`` cycles and at least 8 ``hclk`` cycles.
* ``hresetn`` must be low for at least 8 ``hclk`` cycles and at least 16 ``clk`` cycles.

After ``rst_n`` rises, the core leaves reset two ``clk`` edges later and reports itself out of reset
only after its reload window of three more ``clk`` edges. STATUS.CORE_RESET then clears within
8 ``hclk`` cycles of the rise of ``rst_n``.

Modes
=====

.. table:: Modes

   =========  ===========================  ===================================================
   Mode       ``scan_mode``, ``scan_en``   Clocks
   =========  ===========================  ===================================================
   ``func``   0, 0                         ``clk`` 943 ps, ``hclk`` 2.0 ns
   ``shift``  1, 1                         both clock pins at 200 MHz (5.0 ns)
   =========  ===========================  ===================================================

Every clock gate (``gpa_clkgate``) is transparent while ``scan_mode`` is 1. The flow's own timing
constraints leave ``scan_en`` and ``scan_mode`` free, because a clock gate whose test input is held at
1 passes no clock edge in the timer and the gated registers would get no hold repair in shift. Only
sign-off's ``shift`` mode sets them by case analysis.

Scan
----

There are eight chains. Chains 0 to 6 hold the ``clk`` registers and chain 7 holds the ``hclk``
registers, so no chain mixes clocks, and no chain ends on the first stage of a synchronizer. Scan
flops are swapped after the floorplan and stitched by location after global placement. In the RTL
``scan_out`` is tied low and ``scan_in`` and ``scan_en`` are unread. The scan ports are timed in
``shift`` only, with 2.0 ns input and output delay against the clock of their chain (the
specification's figure, 40% of the shift period).

Floorplan
=========

The die is a 2:1 rectangle with its long axis west to east. Its area is (macro area + cell area) / 0.52
at the starting utilization of 52%.

.. table:: Die size

   ===========================================  ==============
   Item                                         Area (um2)
   ===========================================  ==============
   8 x fakeram7_256x256 (33.25 x 84.0)          22,344
   2 x fakeram7_64x256 (33.25 x 46.8)           3,112
   8 x fakeregfile_128x64 (8.36 x 33.6)         2,247
   Macros                                       27,703
   Cells (estimate from the plan)               about 9,500
   Die at 52%                                   about 71,540
   ===========================================  ==============

A 2:1 die of that area is about 378 x 189 um. The outline is frozen from the first full pass.

Banks stand in four columns of two, one bank above the other, and are not rotated, because all their
pins lie on one 84 um edge on M4, which only a horizontal exit can reach. The western banks are
mirrored (MY) so that their pins face east, and the eastern banks are placed R0 so that their pins
face west. The inner columns (B2, B3 and B6, B7) face the central region directly. The outer columns
(B0, B1 and B4, B5) face a channel (cW, cE) that holds their stations.

::

   north: clk, hclk, resets, AHB-Lite, irq, scan
   +--------+----+--------+-------------------------+--------+----+--------+
   | B0  MY | cW | B2  MY | sequencer, twiddle unit | B6  R0 | cE | B4  R0 |
   |        |    |        | and tables              |        |    |        |
   |        |    |        | lanes and crossbar      |        |    |        |
   |------- gap ---------| pass-through stages     |------- gap ---------|
   | B1  MY |    | B3  MY |                         | B7  R0 |    | B5  R0 |
   |        |    |        | stream unit, row buffers|        |    |        |
   +--------+----+--------+-------------------------+--------+----+--------+
   south: AXI4          west: pt_in_*     east: pt_out_*

.. table:: Floorplan sizes (planned, set in the floorplan script)

   ====================  ==========  ==================================================================
   Item                  Size        Derivation
   ====================  ==========  ==================================================================
   Edge clearance        2.16 um     eight 0.27 um rows between a bank and the die edge
   Gap between banks     16.7 um     189 um less two banks of 84 um and two edge clearances
   Outer channel         25 um       each outer bank's 523 pins and its stations (about 520 flops and
                                     the hold buffers) escape here, and about 1,600 vertical tracks
                                     (M3 at 36 nm, M5 at 48 nm, M7 at 64 nm, less straps) re-sort two
                                     banks' 1,050 wires from M4 pin rows onto M6
   Central region        190.7 um    378 um less 2 x (2.16 + 33.25 + 25 + 33.25) um
   Halo, pin face        1.08 um     four rows, so that the bank-side stations sit against the pins
   Halo, other edges     2.16 um     eight rows, keeps short row fragments without taps out
   ====================  ==========  ==================================================================

The outer columns' traffic crosses the inner column on M6, the only west-east layer above the banks,
or on M2 and M4 through the gap. That is about 1,310 wires (two outer banks of about 522 station
wires each, and the pass-through's 265) against about 2,800 M6 tracks at 64 nm over the column's
height. The lanes and the crossbar sit at the centre, so the farthest bank is the outer column's far
corner at about 250 um. The twiddle tables sit north of the lanes, and the row buffers south of them
beside the stream unit and the AXI pins. The pass-through's first stage is placed at the west edge
of the central region and its second at the east edge, about 191 um apart.

Pins
----

.. table:: Pin edges

   ============================================  =====  =================================================
   Group                                         Edge   Placement
   ============================================  =====  =================================================
   ``axi_*`` (about 656 pins)                    south  below the stream unit and row buffers, on
                                                        vertical layers
   ``pt_in_*`` (265)                             west   on M6 over the outer bank, bit i at the same
                                                        track as ``pt_out_*`` bit i
   ``pt_out_*`` (265)                            east   mirror image of ``pt_in_*``
   ``ahb_*``, ``irq``, ``scan_*``, clocks,       north  above the sequencer and register file
   resets
   ============================================  =====  =================================================

Power grid
==========

Cell rails are on M1 and M2. M5 straps run north-south over the whole core and reach the macros' M4
supply pins, which run across every macro. M8 and M9 form the top mesh, and the block's supply pins
are on M9. Signals use M1 to M7 only.

The static drop limit (the specification's ``ir_drop_pct``) is 3% of the supply on each rail, with each
strip bank at 5 mW and every other macro at 2 mW, which is 60 mW. The sign-off check adds these figures
to each macro's own Liberty power. Every macro clock pin takes about 2.85 mW at 1.06 GHz (1.345 pJ an
edge), and the 18 macros have 26 clock pins (each row buffer has a read and a write clock), which adds
about 74 mW. The grid is therefore sized for about 136 mW of macros, not 60. The stated figures are a
floor at full load, and the cells' power is taken from the workload's activity once the testbench
runs (not yet measured).

Timing
======

.. table:: Port budgets (the specification's) and what remains inside

   ====================  ======  ==============  ==========================================================
   Interface             Clock   External delay  Inside the block, before uncertainty and OCV
   ====================  ======  ==============  ==========================================================
   AXI4 in and out       clk     380 ps          563 ps from pin to first register, and from last register
                                                 to pin
   Pass-through in       clk     425 ps          518 ps from the west pin to the first stage
   Pass-through out      clk     425 ps          518 ps from the second stage to the east pin
   Pass-through middle   clk                     one period, 943 ps, over about 191 um
   AHB-Lite, irq         hclk    1.0 ns          1.0 ns
   ====================  ======  ==============  ==========================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. Timing is signed off with 5% OCV
at SS (0.63 V, 100 C) for setup and at every corner for hold, with extracted parasitics. At 943 ps the
setup uncertainty and a 5% derate on a full-period path leave about 866 ps of logic and wire per
cycle. The macro inputs need hold margin at every corner, so hold buffers are expected beside every
pin face. The critical paths are the modular multipliers and the two long hops of the read path.
