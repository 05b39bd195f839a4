==========================
Gdynia-PA specification
==========================

Gdynia-PA is the privacy-amplification engine of the QKD post-processing chip. It compresses a
reconciled key block of n bits with a public n-bit seed into r final key bits by the modified Toeplitz
hash, computed as a cyclic convolution with an exact number-theoretic transform. You configure it over
AHB-Lite, start it, and it reads its inputs from and writes its results to external memory through
one 256-bit AXI4 master port. The block also carries a neighbor's 265-bit stream from its west edge
to its east edge through two register stages.

The block is built with two butterfly lanes (LANES = 2). Limits quoted as the specification's are
named by their keys (for example ``bench_block4k_cycles`` and ``ir_drop_pct``). Figures that are not
measured are marked as planned or as estimates, and every measured figure names the run that made it.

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

Residues are 23 bits wide and travel in 32-bit containers (bits 31:23 zero) at the AXI port and the
SRAM pins. A 256-bit bank word or AXI beat holds eight residues, residue i in bits 32i+31:32i, so
residue i sits at byte offset 4i. Between the strip memory and the lanes a word is packed to
8 x 23 = 184 bits. Key, seed and output bits are packed LSB first: bit j is bit (j mod 8) of byte j/8.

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

Micro-architecture
==================

Units
-----

.. table:: Units and their cells at LANES = 2 (trial synthesis, runs/synthesis-1.rst)

   ==============  ======================  ======  ===================================================
   Unit            Module                  Cells   Contents
   ==============  ======================  ======  ===================================================
   Stream          ``gpa_stream``          12,749  AXI4 master, address generators of the five passes,
                                                   bit expansion and 8 x 8 bit transpose, corner turn
                                                   through the row buffers, output packer with its XOR
   Lanes           ``gpa_lane`` x 2        12,970  radix-2 butterfly per cycle with a 23-bit modular
                                                   multiplier (``gpa_mulmod``), word staging
   Twiddle         ``gpa_twiddle``         11,664  two twiddle tables, the shared power unit
                                                   (``gpa_powers``), one factor generator
                                                   (``gpa_facgen``) per lane
   Strip memory    ``gpa_strip``           19,449  eight strip banks, their stations, the crossbar
   Sequencer       ``gpa_seq``             1,675   frame schedule, strip commands, twiddle and factor
                                                   requests
   Register file   ``gpa_regs``            1,415   AHB-Lite registers on ``hclk``
   Crossing        ``gpa_link``            998     core side of the register crossing, CYCLES counter
   Pass-through    ``gpa_passthru``        1,060   two stages for the neighbor's 265-bit bus, no reset
   ==============  ======================  ======  ===================================================

The design had 62,004 cells and 16,988 registers in all at the trial synthesis, and has 61,524 cells
and 16,988 registers after the lane change of ``runs/rtl-change-1.rst``. SRAMs, clock gates and synchronizers sit
behind the wrappers ``gpa_bank``, ``gpa_rowbuf``, ``gpa_twtable``, ``gpa_clkgate``, ``gpa_sync`` and
``gpa_reset_sync``.

Slot frame at the SRAM edge
---------------------------

The strip memory keeps a free-running three-bit counter, ``frame_phase`` (``phase_q`` in
``gpa_strip``), which starts at 0 when the core leaves reset. It defines an eight-cycle frame at the
SRAM clock edge, not at the request. A read reaches the SRAM two cycles after its request and a write
three cycles after, so each request is issued that far ahead of its edge.

.. table:: Frame phases at the SRAM edge

   ===========  ==================  =========================  ==============================
   Edge phase   Owner               Request phase              Slot signal
   ===========  ==================  =========================  ==============================
   0            lane write A'       5 (of the frame before)
   1            lane write B'       6 (of the frame before)
   2            lane read A         0
   3            lane read B         1
   4 to 7       stream unit         reads 2 to 5, writes 1     ``st_slot_rd``, ``st_slot_wr``
                                    to 4
   ===========  ==================  =========================  ==============================

In a butterfly frame each lane uses all four lane edges, each on a bank that no other lane uses in
that frame, and a factor frame leaves the two B edges unused. The stream unit's two channels
present vector u on channel 0 and vector u + 4 on channel 1 at the same word, so they always name
different banks. The stream unit predicts each slot from the slot signal of eight cycles earlier,
because its requests leave from registers and are chosen a cycle or two ahead. An assertion in
``gpa_strip`` fires if two writes are requested to one bank in a cycle, or if a read and the previous
cycle's write would meet one bank on one edge ("gpa_strip: two accesses meet bank N on one edge").
It was seen to fire on a double-booked schedule in the strip memory's unit testbench.

Read and write paths
--------------------

A bank read takes exactly six cycles from the request register to the operand register, for every
bank and every destination. The stations are fixed, and none may be added to rescue a placement.

.. table:: Read path (b = bank, d = destination: a lane, or LANES + c for stream channel c)

   =====  ===============================================  ==========================================
   Cycle  Station (register)                               Placement (by the placer)
   =====  ===============================================  ==========================================
   0      ``u_seq.lane_req_*`` or the stream unit's        at the lane cluster, or in the stream unit
          ``st_req_*``
   1      ``bank_addr_q[b]``, ``bank_ce_q[b]``,            beside the bank's pin face (in the channel
          ``bank_we_q[b]``                                 for the outer banks)
   2      SRAM edge, ``g_bank[b].u_bank``                  in the macro
   3      ``bank_out_q[b]``                                beside the bank's pin face
   4      ``xbar_in_q[b]``                                 at the lane cluster
   5      ``xbar_out_q[d]``                                at the lane cluster
   6      ``operand_q`` in the lane, or                    in the lane, or beside the stream port
          ``stream_rd_q[c]``
   =====  ===============================================  ==========================================

The placer decides where the stations stand, and no script fixes them; the third column gives where
they are meant to go. In the layout after the floorplan change the longest placed hops were 253 um
from bank B1 to its ``bank_out_q`` (cycle 2 to 3), 252 um from ``xbar_in_q`` to ``xbar_out_q`` (cycle 4
to 5) and 202 um to bank B4 (cycle 1 to 2), while cycles 0 to 1 and 3 to 4 reached 126 um and
130 um. Every hop is one full period, so the routed timing of each station (the bank latency check)
is what shows the path met. Each request's bank number travels four cycles beside the
read (``tag_bank_q``, ``tag_valid_q``) and selects the crossbar input at cycle 5.

.. table:: Write path

   =====  ==============================================  ===================================
   Cycle  Station (register)                              Placed
   =====  ==============================================  ===================================
   0      request register, with the lane's ``wdata``     as for a read
          or the stream unit's ``st_req_wdata``
   1      ``xbar_wr_valid_q[b]``, ``xbar_wr_addr_q[b]``,  at the lane cluster
          ``xbar_wr_data_q[b]``
   2      ``bank_addr_q[b]``, ``bank_wdata_q[b]``,        beside the bank's pin face
          ``bank_ce_q[b]``, ``bank_we_q[b]``
   3      SRAM edge                                       in the macro
   =====  ==============================================  ===================================

Lanes
-----

Both lanes run the same frame command (``frame_valid``, ``frame_op``, ``frame_span``), which the
sequencer issues in phase 0 together with the read-A request. A frame reads two words, A and B, and
does eight operations on them in eight consecutive cycles.

.. table:: Lane operations

   =============  ===================  ===============================================
   ``frame_op``   Operation            Result for butterfly or element c
   =============  ===================  ===============================================
   0              DIT butterfly        x' = x + w y, y' = x - w y
   1              DIF butterfly        x' = x + y, y' = (x - y) w
   2              factor multiply      A'[c] = A[c] f_m, B not read
   3              pointwise product    A'[c] = A[c] B[c]
   =============  ===================  ===============================================

With ``frame_span`` 0 butterfly c pairs A[c] with B[c]. With ``frame_span`` 1, 2 or 3 the butterflies
stay inside each word at a distance of 4, 2 or 1 positions, four in word A and then four in word B.

.. table:: Lane timing, in cycles after the read-A request of the frame

   ==========  ============================================================
   Cycle       Event
   ==========  ============================================================
   0, 1        read-A and read-B requests
   6, 7        word A and word B in ``operand_q``
   4 + c       twiddle request for butterfly c (c = 0 to 7)
   7 + c       operands, twiddle or factor at the multiplier input
   13 + c      product of butterfly c
   21, 22      A' and B' on ``wdata``, with their write requests (phases 5
               and 6 of the frame two later)
   24, 25      A' and B' at the SRAM edge
   ==========  ============================================================

The modular multiplier ``gpa_mulmod`` has five register stages and no reset or enable. It forms the
46-bit product from three slices of b, estimates the quotient by Barrett reduction with the constant
floor(2^46 / p), subtracts q p modulo 2^24, and makes one conditional subtraction. Its inputs must be
below p. The lane's datapath clock is gated by the sequencer's busy level.

Order of operations
-------------------

Lane l works on vector l + LANES j of the strip, where j is the vector slot (0 to 3 in P1, P2, P3 and
P5, and 0 to 1 in P4). A stage runs every slot in turn, and in each slot every word pair, so each lane
alternates between its vectors from stage to stage. A stage of one vector takes k/16 frames, and a
factor or pointwise step takes k/8 frames (one word a frame).

.. table:: Steps of a strip, in order

   ============  ==============================================================================
   Pass          Steps
   ============  ==============================================================================
   P1, P3        DIT stages 0 to logk - 1, then the factor multiply (scaled by n^-1 in P1)
   P2            DIF stages
   P4            DIF stages, pointwise product with vector v + 4, inverse DIT stages, inverse
                 factor multiply
   P5            inverse DIF stages
   ============  ==============================================================================

For a half-span of H residues with H >= 8, word pair p reads word A = p with a 0 inserted at bit
log2(H/8) and word B = A + H/8. For H < 8 it reads A = 2p and B = 2p + 1 and runs the butterflies
inside each word.

In P4 each lane holds one key column per slot, and its seed column is read as word B of the pointwise
product. Only vectors 0 to 3 are written back to W1. The two-vector alternation therefore spans two
slots, and the sequencer also issues each frame only when the words that it reads are safe (next
section).

Hazard distance
---------------

A word written by frame f reaches the SRAM at cycles 8f + 24 and 8f + 25, and the earliest read that
sees it is frame f + 3's read A (8f + 26). The sequencer remembers the last two frames that it issued and
holds the next frame while a word that it reads was written by either of them, in the same half and
vector slot. A frame that starts a factor run also checks the words of the next
frames of the run, because a run cannot be held once it has started. At LANES = 2 the slots keep
dependent frames at least five frames apart, so no hazard hold occurs. None was seen in testbench runs
test=workload, test=k128 and test=k256.

At LANES = 4 P4 has one slot at every size, so each stage of a vector follows the one before it
directly. At k = 64 a stage is four frames, and two frames of every P4 strip are held for one frame
each. The first frame of DIF stage 1 reads word 2, which the third frame of DIF stage 0 writes, and
the first frame of DIT stage 5 reads word 4, which the third frame of DIT stage 4 writes. A block
therefore holds 32 frames (256 cycles), all in P4. The reference model gives the same count
(``python3 model/gpa_model.py cycles --lanes 4``, column holds), and the hold monitor
(``tests/gpa_hold_monitor.sv``, ``make lanes4-holds``) counted 32 in each of the four blocks of
testbench run test=workload, seeds 1 and 2. From k = 128 on a stage is at least eight frames and no
frame is held, as in runs test=k128 and test=k256. No frame that starts a factor run was held. The
monitor also checks that no lane reads a word before the write of an earlier frame, and it fails on a
copy of the sequencer that ignores the hazard check (1,024 early reads in test=workload, whose outputs
then differ from the reference).

Strip commands and double buffering
-----------------------------------

The sequencer gives the stream unit one command at a time (``cmd_valid``, ``cmd_ready``,
``cmd_store``, ``cmd_pass``, ``cmd_strip``, ``cmd_half``). Strip i uses half i mod 2. With N strips a
pass issues L0, L1, S0, L2, S1, ..., L(N-1), S(N-2), S(N-1), where L is a load and S a store.

* Load i waits for the ``cmd_done`` of store i - 2, which frees its half.
* The lanes start on strip i after load i's ``cmd_done``, which marks its last word written at the
  SRAM.
* Store i starts 22 cycles after the last frame of strip i is issued, when its last write is in the
  banks.
* The first load of a pass waits for the ``cmd_done`` of the last store of the pass before, which
  comes when its last write response has arrived.

A load takes precedence over a store when both may go. The stream unit never touches the half that the
lanes compute on.

Twiddles and factors
--------------------

The twiddle tables are filled after every core reset by the power unit, and ``tw_ready`` rises exactly
1,033 cycles after the first cycle with the core out of reset. The sequencer starts no block before
``tw_ready``. Forward table word i holds w_1024^(8i) to w_1024^(8i+7), and the inverse table their
inverses.

For butterfly c of frame f the sequencer requests the twiddle in cycle 8f + 4 + c (``tw_req``,
``tw_inverse``, ``tw_exponent``), and the value arrives three cycles later (TW_LATENCY), broadcast to
both lanes. The exponent is (8 (p mod H/8) + c) 512 / H for word pairs and (low(c) mod H) 512 / H
inside a word, where low(c) is the lower position of butterfly c. ``tw_inverse`` is set for P4's DIT
stages and all of P5.

Each lane has a factor generator with two contexts. A context holds g^6 and s g^0 to s g^5, with
g = w_n^e or w_n^-e and s = n^-1 or 1, and the generator runs six interleaved recurrences
x(m + 6) = x(m) g^6 through its one multiplier. The power unit computes every setup (g from four
32-entry tables of powers of 2187, then g^6 and the five scaled powers, eleven steps).

.. table:: Factor generator timing (t is the cycle of the command)

   ===================================  =======================================================
   Command                              Timing
   ===================================  =======================================================
   ``fac_setup`` with context,          the context may run from t + 128 (FAC_SETUP_CYCLES)
   exponent, inverse and scale
   ``fac_run``                          factors s g^m for m = 0 to k - 1 in cycles t + 3 to
                                        t + k + 2 (FAC_LATENCY), next run from t + k
   ===================================  =======================================================

The sequencer sets the exponent to 8s + v in P1 and P3 and to 4s + v in P4, with inverse in P4 and
scale in P1. Contexts alternate from run to run, and a context is free again k + 16 cycles after its
run starts. The sequencer issues ``fac_run`` in phase 4 of the frame, so the first factor meets
operand cycle 7. At k = 64 the third run of each strip of P1 and P3 finds its context still busy and
waits 11 frames (88 cycles), and at k = 128 it waits 3 frames. These waits were seen in testbench runs
test=workload and test=k128. From k = 256 on a context is always ready in time. At LANES = 4 a strip
of P1 and P3 has two runs, one for each context, and no run waited in test=workload, test=k128 or
test=k256.

Stream unit and AXI
-------------------

Every AXI output comes from a register. The data and response inputs are taken into flops at the
port, ``axi_bvalid`` and ``axi_rvalid`` through one gate. The three ready inputs (``axi_awready``,
``axi_wready`` and ``axi_arready``) also steer the issue logic in the cycle in which they arrive, up to
about ten cells deep, within the 563 ps that the port budget leaves inside. ``axi_rready`` and
``axi_bready`` are held at 1 from the first cycle after the core reset, because every read is issued
only against free row-buffer space. All reads are single beats (``axi_arlen`` = 0), and every
address is 32-byte aligned. The write queue holds three beats.

.. table:: AXI traffic of one strip command

   ==============  ======================================================================
   Command         Traffic
   ==============  ======================================================================
   P1, P3 load     k single-beat reads of key or seed bits, one useful byte in each. In P3
                   the bytes of bit indices below r are read and then zeroed.
   P2, P5 load     k single-beat reads of W0 or W1, each beat one residue for each of the
                   eight vectors, through the corner turn
   P4 load         12 single-beat reads per group of eight positions (8 of W0, 4 of S),
                   1.5 k in all
   P1, P2, P3      k beats in INCR bursts of 8 beats (256 bytes of one vector), split where
   store           a burst would cross a 4 KB boundary
   P4 store        vectors 0 to 3 only, k/2 beats in the same bursts
   P5 store        k single-beat key reads, and one single-beat write for each output
                   byte below r/8, with a one-hot ``axi_wstrb`` and the byte repeated in
                   every byte lane of the beat
   ==============  ======================================================================

The outstanding reads are bounded by the free row-buffer space (32 groups of eight beats, 256 beats,
or 384 in P4), and in a P5 store by its k key reads (up to 1,024; 512 at k = 512 in
``make lanes4-cycle-figures``), which are issued without the
row-buffer credit because each key byte has its own place in the row buffers. At most 42 reads were in
flight with the testbench's memory (testbench run test=workload), whose latency the interface
document gives in "Cycles per block". An error response (``axi_rresp`` or ``axi_bresp`` not OKAY) sets the
block's error flag two cycles after its handshake. The flag stays set until the next block starts,
and the sequencer samples it two cycles after the last ``cmd_done`` for ``done_error``.

.. table:: Cycles per strip command, from acceptance to ``cmd_done``, memory latency 40

   ==============  ============  ============  ============
   Command         k = 64        k = 128       k = 256
   ==============  ============  ============  ============
   P1, P3 load     118 to 123    182 to 187    310 to 315
   P2 load         118 to 122    182 to 186    310 to 314
   P4 load         150 to 154    246 to 250    438 to 442
   P5 load         120 to 122    184 to 186    312 to 314
   P1 to P3 store  183           247           375
   P4 store        151           215           343
   P5 store        168 to 171    258 to 259    433
   ==============  ============  ============  ============

These figures were seen in testbench runs test=workload (k = 64), test=k128 and test=k256. A command
takes about k cycles plus the memory latency and a fixed part, and at every size it is shorter than
the lanes' work on a strip, so loads and stores are hidden behind the compute except at the start and
end of each pass.

Throughput
==========

Each lane does one butterfly or one factor multiply per cycle. Only divisors of the eight-vector strip
keep every lane busy, so LANES is 2 or 4. The trial synthesis of both counts (runs/synthesis-1.rst)
gave 62,004 cells at LANES = 2 against 84,450 at LANES = 4, for a first planned size of about 52,000
cells. LANES is therefore 2, the count nearer that size, and the planned size is corrected to the
two-lane build: about 61,500 cells in synthesis (61,524 after the lane change of
``runs/rtl-change-1.rst``), which layout brings to about 92,000 placed instances with the scan
swap, the clock tree, repair buffers and taps.

With lockstep lanes a pass costs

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

For LANES = 2 or 4 this sums to 3 (n/2) log2(n) / LANES for the butterflies and 4n / LANES for the
four multiply passes. A block then takes

.. math::

   T = \frac{3 (n/2) \log_2 n + 4n}{\mathrm{LANES}} + 5\,O + F + 8\,S + W

where O is the overhead of a pass (its first load, the drain of its last strip, its last store and
the handshakes), F the factor-context waits, S the frames held by the hazard check, and W the wait for
``tw_ready`` when a block is started right after a core reset. At LANES = 2, S is 0. At LANES = 4,
S is 32 at k = 64 and 0 from k = 128 on (Hazard distance).

.. table:: Cycles per block at LANES = 2

   ====  =========  ==========  =========  =======  =================  =============================
   k     n          Arithmetic  O          F        CYCLES, measured   Run
   ====  =========  ==========  =========  =======  =================  =============================
   64    4,096      45,056      about 330  1,408    48,062 to 48,111   ``make lanes4-cycle-figures``
   128   16,384     204,800     about 460  768      207,862 to         ``make lanes4-cycle-figures``
                                                    207,911
   256   65,536     917,504     about 750  0        922,194 (W = 960)  test=k256
   512   262,144    4,063,232                                          not run
   1024  1,048,576  17,825,792                                         not run
   ====  =========  ==========  =========  =======  =================  =============================

The arithmetic column comes from the reference model (``python3 model/gpa_model.py cycles``). O and F
are read from the same runs, O as the difference that the other terms leave. The k = 256 block was
the first after reset, so it includes W. At k = 1024 the block takes about 17.84 million cycles
(estimate, with O of about 2,300 cycles).

.. table:: Cycles per block at LANES = 4 (release 4.0)

   ====  =========  ==========  ========  =========  ===  =====================  ===========================
   k     n          Arithmetic  S         O          F    CYCLES, measured       Run
   ====  =========  ==========  ========  =========  ===  =====================  ===========================
   64    4,096      22,528      32 (256)  about 327  0    24,382 to 24,431       ``make lanes4-cycle-figures``
   128   16,384     102,400     0         about 467  0    104,694 to 104,743     ``make lanes4-cycle-figures``
   256   65,536     458,752     0         about 746  0    462,439 to 462,487     ``make lanes4-cycle-figures``
   512   262,144    2,031,616   0                                                not run
   1024  1,048,576  8,912,896   0                                                not run
   ====  =========  ==========  ========  =========  ===  =====================  ===========================

The arithmetic and S columns come from the reference model (``python3 model/gpa_model.py cycles
--lanes 4``, which gives 22,784 cycles for arithmetic and holds at k = 64), and the measured S and F
from the hold monitor in the same runs (``make lanes4-holds``). The model's count and the measured
CYCLES differ by 5 O alone. O is within a few cycles of its two-lane value, because a pass's first
load, last drain and last store do not depend on the lane count. At k = 64 and k = 128 the first block
after reset takes 25,333 and 105,688 cycles, and W is the difference to the later blocks (913 and
955 cycles). Each measured range runs from the least to the greatest r on blocks after the first,
because P5 writes only the r/8 output bytes, and takes in the up to 7 cycles by which the START's
phase against the core's eight-cycle frames moves a block.

The requirement bounds a 4,096-bit block at 128,000 / LANES cycles, which is 64,000 at two lanes.
The testbench run test=workload measures the most cycles that one block took, from the START write to
``irq`` (figure ``block4k_cycles``).

.. table:: Workload results at LANES = 2, memory latency 40

   ============================================  ===============  ==========================================
   Figure                                        Cycles           Run
   ============================================  ===============  ==========================================
   first block after reset (``block4k_cycles``)  49,078           test=workload in sign-off
                                                                  (runs/synthesis-1.rst)
   first block after reset (``block4k_cycles``)  49,050, 49,052   test=workload, seeds 1 and 2
   every later block                             48,108 to        test=workload, seeds 1 and 2
                                                 48,118
   bound at two lanes                            64,000           requirement, 128,000 / LANES
   specification's ``bench_block4k_cycles``      64,000           limit
   ============================================  ===============  ==========================================

The first block includes about 930 cycles of twiddle table fill. The bench's figure is 9 to 11 cycles
longer than CYCLES, because it includes the crossing of START and of done. For the two-lane releases
the specification's goal ``bench_block4k_cycles`` is the two-lane bound of 64,000 cycles, which the
block meets. At two lanes the arithmetic alone is 45,056 cycles.

.. table:: Workload results at LANES = 4 (release 4.0), memory latency 40

   ============================================  ===============  ==========================================
   Figure                                        Cycles           Run
   ============================================  ===============  ==========================================
   first block after reset (``block4k_cycles``)  25,345           test=workload in sign-off
                                                                  (``make lanes4-function``)
   first block after reset (``block4k_cycles``)  25,357, 25,385   test=workload with the hold monitor,
                                                                  seeds 1 and 2
   every later block                             24,429 to        test=workload in sign-off and with the
                                                 24,437           hold monitor, seeds 1 and 2
   bound at four lanes                           32,000           requirement, 128,000 / LANES
   specification's ``bench_block4k_cycles``      32,000           release 4.0's limit
   ============================================  ===============  ==========================================

At four lanes the bench's figure is 10 to 12 cycles longer than CYCLES. The first block meets the
bound with 6,655 cycles to spare.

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

Clocks and the crossing
=======================

.. table:: Clocks

   =========  ========  ===========================================================
   Clock      Period    Domain
   =========  ========  ===========================================================
   ``clk``    0.943 ns  everything but the register file, and the pass-through
   ``hclk``   2.0 ns    AHB-Lite register file and ``irq``
   =========  ========  ===========================================================

The clocks are asynchronous. The configuration registers in ``gpa_regs`` are themselves the held word
towards the core. An accepted START flips ``req_toggle``, and ``gpa_link`` sees the change through a
two-flop synchronizer, copies the whole configuration, waits four cycles and pulses ``start`` to the
sequencer. Configuration writes and START are refused while BUSY, so the held word is stable while it
is copied. At the end ``gpa_link`` loads the held status word (CYCLES, AXI_ERROR) and flips
``done_toggle``, which the register file sees through its own synchronizer. Every path between the
clocks is limited to one ``clk`` period (943 ps) by a max-delay exception with that reason, and hold
is not checked across them.

Each side also sends its in-reset level (``fabric_in_reset``, ``core_in_reset``), and the core sends
a busy level (``core_busy``). Each side ignores a toggle change during its own reset, while the other
side's in-reset level is high, and for three of its own cycles after either (the quiet window). The
last-seen toggle is reloaded in that time, so a change made by a reset never counts as an event. A
sender clears its toggle only after its in-reset level has been up for two ``hclk`` edges (fabric) or
three ``clk`` edges (core), so the receiver always sees the level first, even where the two crossing
wires differ in delay. ``core_in_reset`` stays high until the core's quiet window has passed.
``core_busy`` is high while the link is not idle, while the sequencer is busy or while the core is
quiet, and it stays high for at least four cycles after the done toggle, so the fabric sees the toggle
first.

Release 1.1 adds IRQ_STATUS.ERROR, which is set at the edge that sets DONE when the held status word
carries an AXI error. It reads ``held_axi_error`` under the same done event that loads AXI_ERROR, so it
uses the existing qualified crossing of the status word and needs no new one.

Resets
======

Each domain has its own active-low reset (``rst_n`` for ``clk``, ``hresetn`` for ``hclk``), asserted
asynchronously at the pin and released through ``gpa_reset_sync``, two asynchronously set and reset
flops that release at the second clock edge after the pin rises. All other flops use synchronous reset
from the synchronized signal, because the kit's scan flops have no asynchronous reset. The
pass-through stages, the AHB address-phase registers and the core's held status word have no reset.
From release 4.0 the register file has one more flop outside the chains, ``u_take_held``, which the
``hresetn`` pin clears at once. It holds an AHB transfer taken at the first or second ``hclk`` edge
after the release, while the synchronized reset is still high, until the registers leave reset. No
other state can hold ``ahb_hreadyout`` low in a fabric reset, so it is high after every edge of a
reset in which no transfer is taken, whatever the flops held before (power-up, scan shift, or a
transfer held when the reset fell). Both clocks must run during either reset.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core side (``clk``)
     - Fabric side (``hclk``)
   * - ``rst_n`` alone
     - Sequencer, lanes, stream unit and AXI outputs return to idle (every valid and ready low), and
       the twiddle tables refill after release. The NoC port is reset with it. The start receiver
       reloads, so the last START never runs again.
     - STATUS.CORE_RESET is 1 and START gets ERROR. A running block is cut: BUSY clears, and ABORTED
       and IRQ_STATUS.ABORT are set. The other registers keep their values.
   * - ``hresetn`` alone
     - A running block completes with the configuration it copied. A START that the core has copied
       but not yet started is dropped when the fabric's in-reset level arrives.
     - Registers return to their reset values. BUSY reads 1 until the core's busy level is seen low,
       and writes to CTRL and the configuration registers get ERROR meanwhile. The old block's done
       is discarded: no DONE, no IRQ_STATUS.DONE, CYCLES unchanged.
   * - Both
     - Everything returns to reset values.
     - Everything returns to reset values.

Two windows have either of two outcomes, and the testbench accepts exactly these:

* A core reset that falls within a few nanoseconds after a block has finished gives either DONE or
  ABORTED for that block, never both and never neither.
* A fabric reset that falls within three ``hclk`` cycles after the edge that stores a START may or may
  not let that block run; one that falls later lets it run. Nothing is reported for it either way,
  and BUSY reads 1 while it runs.

Minimum lengths
---------------

A reset must last until every event that it can meet in the crossing has been settled on both sides.

For ``rst_n`` the worst case is a START that the fabric accepts just before it sees CORE_RESET. The
core's level takes one ``clk`` edge to leave the core and up to three ``hclk`` edges to pass the
fabric's synchronizer, and the accepted START's toggle is flipped one ``hclk`` edge after its address
phase, about 8 ns in all. The toggle must reach the core while it is still quiet, or the core would run
a block that the fabric has reported as aborted. That needs about 9 ``clk`` cycles, or 4 ``hclk``
cycles, of ``rst_n``.

For ``hresetn`` the worst case is the fabric's busy view. ``fabric_in_reset`` takes one ``hclk`` edge,
up to three ``clk`` edges through the core's synchronizer and one more into ``core_busy``, and up to
three ``hclk`` edges back, about 10 ns. The raised ``core_busy`` must be seen before the register file
leaves reset, or BUSY could read 0 while a block still runs. That needs about 11 ``clk`` cycles, or 5
``hclk`` cycles, of ``hresetn``.

Both are specified with more than 1.5 times that margin and rounded to whole cycles of each clock:

* ``rst_n`` must be low for at least 16 ``clk`` cycles and at least 8 ``hclk`` cycles.
* ``hresetn`` must be low for at least 8 ``hclk`` cycles and at least 16 ``clk`` cycles.

At power-up every flop of the crossing is unknown, so ``rst_n`` must not be released before
``hresetn`` has been low for 8 ``hclk`` cycles. The core then sees the fabric in reset before it leaves
its own. After ``rst_n`` rises the core leaves reset two ``clk`` edges later and clears its in-reset
level after its quiet window, and STATUS.CORE_RESET reads 0 within 8 ``hclk`` cycles of the rise, or
within 10 ``hclk`` cycles of the rise of ``hresetn`` where that comes later. The
testbench checks that bound and runs every reset at the minimum length.

After test
----------

Scan shift loads every flop on the chains, and every register of the file is on chain 7, so after
``scan_mode`` has been 1 each ``hclk`` register holds shifted data until ``hresetn`` has been low,
LOCK (release 2.2) included, and each ``clk`` register until ``rst_n`` has been low. A shifted
``data_write`` can even commit a register write at the first functional edge. Before functional use
after test, hold both resets low at the lengths above, in the power-up order: ``hresetn`` low for
8 ``hclk`` cycles and 16 ``clk`` cycles before ``rst_n`` is released. The testbench's LOCK run does
exactly this after a shift of 400 ``hclk`` cycles and then checks every reset value.

Modes
=====

.. table:: Modes

   =========  ===========================  ===================================================
   Mode       ``scan_mode``, ``scan_en``   Clocks
   =========  ===========================  ===================================================
   ``func``   0, 0                         ``clk`` 943 ps, ``hclk`` 2.0 ns
   ``shift``  1, 1                         both clock pins at 200 MHz (5.0 ns)
   =========  ===========================  ===================================================

Every clock gate (``gpa_clkgate``) is transparent while ``scan_mode`` is 1. There are ten at
LANES = 2: one in each lane's datapath, three for each lane's factor generator, and two in the power
unit. The flow's own timing constraints leave ``scan_en`` and ``scan_mode`` free, because a clock gate
whose test input is held at 1 passes no clock edge in the timer and the gated registers would get no
hold repair in shift. Only sign-off's ``shift`` mode sets them by case analysis.

Scan
----

There are eight chains. Chains 0 to 6 hold the ``clk`` registers and chain 7 holds the ``hclk``
registers, so no chain mixes clocks, and no chain ends on the first stage of a synchronizer. Scan
flops are swapped after the floorplan and stitched by location after global placement. In the RTL
``scan_out`` is tied low and ``scan_in`` and ``scan_en`` are unread. The scan ports are timed in both modes
against the clock of their chain: in ``shift`` with 1.5 ns of input and output delay (30% of the
5 ns shift period), and in ``func`` with 190 ps on the ``clk`` chains and 400 ps on chain 7 (a fifth
of each clock's period). These are the specification's figures for the scan ports.

RTL freeze
==========

The RTL is frozen at commit ``9cef983``, with ``LANES`` = 2. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and is recorded in ``runs/``. The outline that the
frozen synthesis gives at 52% starting utilization is 380.16 x 190.08 um (72,261 um2), and it is the
outline of every later layout.

.. table:: RTL changes after the freeze

   ==========  ==================================================  ========================================
   Unit        Change                                              Reason and runs
   ==========  ==================================================  ========================================
   gpa_lane    The y operand staging has seven words, as many as   Review finding R-3: the eighth word was
               it fills; the shifts stop at the last filled word.  read but never written, and two word
               The in-word butterflies take their words by span    selections left an index that synthesis
               with constant indices.                              could read past its bound. After the
                                                                   change the reference has no undriven
                                                                   value and no index past a bound, and
                                                                   equivalence passes without
                                                                   don't-care values
                                                                   (``runs/rtl-change-1.rst``).
   gpa_regs    Release 1.1: IRQ_EN and IRQ_STATUS gain bit 2       A functional change asked for by chip
               ERROR, set with DONE for a block with an AXI        integration. It is made as an ECO on the
               error, and the ID revision rises from 0x01 to       finished 1.0 layout, and the frozen RTL
               0x02. The change is a patch applied to a copy       stays as released (``runs/eco-1.rst``).
               of the frozen RTL (``eco/eco1/rtl.patch``).
   (none)      Release 2.0, the 1.2 GHz grade: no RTL change; the  The first three levers of the grade's
               grade is built from release 1.1's patched RTL.      plan closed every path class
                                                                   (``runs/grade-1.rst`` to
                                                                   ``runs/grade-5.rst``).
   gpa_regs    Release 2.1: the ID's REVISION bits come from a     The ECO readiness of the grade: a later
               pair of tie cells each (``gpa_revision_cells``);    metal-only change can set REVISION. The
               the value is unchanged. The change is a patch of    RTL is proved equivalent to release
               the grade's sources (``spares/rtl.patch``).         2.0's (``runs/rtl-change-2.rst``).
   gpa_regs    Release 2.2: LOCK at 0x01C and REVISION 0x03        A functional change, made in metal on
               (``eco/eco2/rtl.patch``).                           release 2.1's layout
                                                                   (``runs/rtl-change-3.rst``).
   several     Release 3.0: a clock gate on each macro clock pin   The low-power respin: the workload's
               (``gpa_memgate``), gates on the bank output         power under the specification's 140 mW
               stations and the stream write words, ``scan_mode``  ceiling (``runs/lp-1.rst``,
               down to them, REVISION 0x04 (``lp/rtl.patch``).     ``runs/rtl-change-4.rst``).
   gdynia_pa,  Release 4.0: ``LANES`` = 4 and REVISION 0x05        The four-lane derivative: twice the key
   gpa_regs    (``lanes4/rtl.patch``). No other line changes.      rate in release 3.0's place
                                                                   (``runs/lanes4-1.rst``,
                                                                   ``runs/rtl-change-5.rst``).
   ==========  ==================================================  ========================================

Floorplan
=========

The die is a 2:1 rectangle with its long axis west to east. Its area is (macro area + cell area) / 0.52
at the starting utilization of 52%, and the floorplan script computes it from the synthesized cell
area.

.. table:: Die size

   ===========================================  ==============  ==============
   Item                                         LANES = 4       LANES = 2
   ===========================================  ==============  ==============
   8 x fakeram7_256x256 (33.25 x 84.0)          22,344 um2      22,344 um2
   2 x fakeram7_64x256 (33.25 x 46.8)           3,112 um2       3,112 um2
   8 x fakeregfile_128x64 (8.36 x 33.6)         2,247 um2       2,247 um2
   Cells                                        13,092 um2      9,493 um2
   Die                                          397.44 x        380.16 x
                                                198.72 um       190.08 um
                                                (placed)        (placed)
   ===========================================  ==============  ==============

The LANES = 4 die was placed in the first placement of the full design (runs/placement-1.rst).
The LANES = 2 die comes from the frozen RTL's synthesis (9,041 um2 of cells, 9,493 um2 of LEF area
with the taps) and was placed in runs/placement-2.rst: 380.16 x 190.08 um, 72,261 um2, at 51.5%
starting utilization. This outline is frozen with the RTL.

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
   | B1  MY |    | B3  MY | stream unit             | B7  R0 |    | B5  R0 |
   |        |    |        | R0> R1> R2> R3>   <R4 <R5 <R6 <R7  |    |    |
   |        |    |        | AXI port registers      |        |    |        |
   +--------+----+--------+-------------------------+--------+----+--------+
   south: AXI4 along the central region   west: pt_in_*     east: pt_out_*
   (Rn> and <Rn: row buffer n with its pin face east or west)

.. table:: Floorplan sizes (set in the floorplan settings; figures derived at 376 x 188 um are estimates, and the placed die is 380.16 x 190.08 um)

   ====================  ==========  ==================================================================
   Item                  Size        Derivation
   ====================  ==========  ==================================================================
   Core margin           2.16 um     eight 0.27 um rows between a bank and the die edge
   Gap between banks     about       188 um less two banks of 84 um and two margins
                         15.7 um
   Outer channel         25 um       each outer bank's pins and its stations (the bank-side registers
                                     and the hold buffers) escape here, and the vertical tracks
                                     (M3, M5, M7, less straps) re-sort two banks' wires from the M4
                                     pin rows onto M6
   Central region        about       376 um less 2 x (2.16 + 33.25 + 25 + 33.25) um
                         188.7 um
   Macro halo            2.0 um      keeps the stations against the pins and short row fragments
                                     without taps out
   ====================  ==========  ==================================================================

Row buffers and the AXI band
----------------------------

This arrangement replaces the first one, in which the row buffers stood in four facing pairs on the
core's south edge, 2.16 um from the die edge. There the AXI pins could only stand in the gaps between
the buffers, about 0.1 um apart, and each pair put about 400 pins into one 10 um channel; the router
left shorts and spacing faults over the buffers and up to six M2 gcell edges overflowed (the full
sign-off run of ``699819e``, ``runs/signoff-2.rst``).

.. table:: Row buffers and the AXI band (set in the floorplan settings; positions from the
   floorplan stage's log)

   ==========================  ==============  =================================================
   Item                        Figure          Derivation
   ==========================  ==============  =================================================
   AXI band                    10.8 um high    the row buffers stand ``rowbuf_lift`` above the
                                               core's south edge (y 12.96 um); the band holds
                                               the AXI port registers beneath the buffers
   AXI pins                    656 on the      spread along the central region (x 93.76 to
                               south edge      285.56 um) on M5 and M7, at least 0.56 um
                                               apart (``pin_min_distance``), so the pin placer
                                               fills the stretch in place of clustering the
                                               256 ``axi_rdata`` pins in about 22 um
   Row buffer channel          10.648 um       (central region - 2 x 20 um - 8 x 8.36 um) / 8
                                               = 10.4 um, and each buffer's place rounded up to
                                               the 0.432 um macro grid
   Margin to the inner banks   20 um           ``rowbuf_bank_margin``: the inner banks' pin faces
                                               and stations keep their channel
   Buffers 0 to 3              MY, pins east   x 114.05, 133.06, 152.06, 171.07 um
   Buffers 4 to 7              R0, pins west   x 200.904, 219.912, 238.920, 257.928 um (each
                                               0.024 um off the 0.432 um grid, half an M5 track)
   Middle gap                  21.47 um        between buffers 3 and 4, both pin faces
   ==========================  ==============  =================================================

Each buffer has its own channel on its pin face, so a channel takes one buffer's 200 pins instead of
a pair's 400. The western four face east and the eastern four face west, towards the stream unit
at the middle of the row. The AXI port registers sit in the band beneath the buffers, next to their
pins, so the port paths stay short, and the buffers' own wires leave their channels northwards
to the stream unit and over the buffers on M5 to M7.

The outer columns' traffic crosses the inner column on M6, the only west-east layer above the banks,
or on M2 and M4 through the gap. That is about 1,310 wires (planned: two outer banks and the
pass-through's 265) against about 2,900 M6 tracks over the column's height, of which the M6 supply
straps take about 250. The lanes and the
crossbar sit at the centre, so the farthest bank is the outer column's far corner at about 250 um. The
twiddle tables sit north of the lanes, and the row buffers south of them beside the stream unit and
the AXI pins. The pass-through's first stage is placed at the west edge of the central region and its
second at the east edge, about 189 um apart (estimate).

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

Cell rails are on M1 and M2. Straps run on every layer from M5 to M9, and each strap layer is joined
only to the next one, so no via stack joins two strap layers across a third. M5 straps run north-south
over the whole core and reach the macros' M4 supply pins, which run across every macro. M6 and M7 carry
signals too, so their straps are kept to a 10.8 um pitch. M8 and M9 carry no signals and form a dense
top mesh at the same pitch, so a top strap passes within half a pitch of any point of the block. The
block's supply pins are the M9 straps. Signals use M1 to M7 only.

.. table:: Straps (VDD and VSS alternate, half a pitch apart)

   =====  ======================  ==========  ==================================================
   Layer  Width                   Pitch       Joined to the layer above by
   =====  ======================  ==========  ==================================================
   M5     0.12 um                 5.4 um      arrays at 0.070 x 0.078 um cut pitch (the kit's
                                              bar cuts, two a junction)
   M6     0.288 um                10.8 um     arrays at 0.078 um cut pitch
   M7     0.544 um                10.8 um     arrays at 0.078 um cut pitch
   M8     1.6 um                  10.8 um     arrays at 0.114 um cut pitch
   M9     1.6 um                  10.8 um     supply pins
   =====  ======================  ==========  ==================================================

Each row buffer draws about 8 mA, nearly as much as a bank, from a footprint a tenth the size, so it gets
its own straps in place of the core's over its area: M5 at 1.62 um pitch (five pairs), M6 at 3.24 um
(ten pairs) and M7 at 4.32 um (two pairs), which reach the core's M8 straps. The first grid
(``runs/signoff-2.rst``) joined M5 to M8 with stacks whose M6 and M7 pads took the M8 strap's height
and broke the M6 width and V7 enclosure rules, and it fed each row buffer through the one or two
M5 straps that crossed it, which gave the worst drop of 3.47%.

The static drop limit (the specification's ``ir_drop_pct``) is 3% of the supply on each rail, with each
strip bank at 5 mW and every other macro at 2 mW, which is 60 mW. The sign-off check adds these figures
to each macro's own Liberty power. Every macro clock pin takes about 2.85 mW at 1.06 GHz (1.345 pJ an
edge), and the 18 macros have 26 clock pins (each row buffer has a read and a write clock), which adds
about 74 mW. The grid is therefore sized for about 136 mW of macros, not 60. The stated figures are a
floor at full load. The sign-off power analysis of the release layout gave 180.6 mW at TT over the
workload run (test=workload), of which 137.1 mW in the macros, 9.5 mW in the clock network and 2.5 mW
of leakage, and a static drop of 1.17% on VDD and 0.98% on VSS (``runs/signoff-3.rst``).

The expected drop of each macro class follows from the currents that the sign-off drop analysis gave
each macro in ``runs/signoff-2.rst`` (row buffer 7.85 mA, bank 8.0 mA, table 5.0 mA on VDD) and from the
sheet and cut resistances that it uses (M5 0.463, M6 0.38, M7 and M8 0.401 ohm a square; 11.8 ohm a
V4 or V5 cut, 8.2 ohm a V6 or V7 cut). The figures are estimates, each the sum of the worst run on
every layer from the macro's pins to the nearest M9 strap.

.. table:: Expected static drop by macro class (estimate, before the run)

   ==============  =======  ====================================================  ==========
   Macro           Current  Largest terms                                         Drop
   ==============  =======  ====================================================  ==========
   Row buffer      7.85 mA  M7 run to M8, 5.4 um (2.6 mV); M8 run to M9 (up to    about 6 mV
                            3.5 mV); 50 M5 to M6 junctions of two bar cuts         (0.9%)
                            (0.9 mV)
   Strip bank      8.0 mA   M5 runs of up to 5.4 um to M6 (1.8 mV); M7 run to M8  about 7 mV
                            (1.8 mV); M6 run to M7 (1.2 mV); M5 to M6 junctions    (1.0%)
                            (1 mV)
   Twiddle table   5.0 mA   as a bank, at five eighths of the current             about 5 mV
                                                                                  (0.7%)
   ==============  =======  ====================================================  ==========

The cells' own drop comes on top: the average drop over all cells was 0.3% in ``runs/signoff-2.rst``.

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
   Pass-through middle   clk                     one period, 943 ps, over about 189 um
   AHB-Lite, irq         hclk    1.0 ns          1.0 ns
   ====================  ======  ==============  ==========================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. Timing is signed off with 5% OCV
at SS (0.63 V, 100 C) for setup and at every corner for hold, with extracted parasitics. At 943 ps the
setup uncertainty and a 5% derate on a full-period path leave about 866 ps of logic and wire per
cycle. The macro inputs need hold margin at every corner, so hold buffers are expected beside every
pin face. The critical paths are the modular multipliers (in the factor generators and the lanes) and
the two long hops of the read path. At LANES = 4 the placed design met the clock at the slow corner
with 30.4 ps to spare, with ideal clocks (runs/placement-1.rst).

Speed grade 1.2 GHz (release 2.0)
=================================

Release 2.0 is release 1.1's block (its function, register map, ID 0x4750_4102 and interface
document) closed with the core clock at 1.2 GHz, 833 ps, at SS with 5% OCV and hold at FF. Everything
else is release 1.1's: the fabric clock at 2.0 ns, scan shift at 5.0 ns on both clocks, 30 ps and 8 ps
of uncertainty, the port budgets in both modes, the six-cycle read latency of every bank, exactly two
pass-through stages, SLVT on at most 35% of the cells, signals on M1 to M7 and 3% static drop per
rail, with the macros' full-load power scaled with the clock (5.7 mW per strip bank, 2.3 mW for every
other macro). The outline, pins and pin order are release 1.1's, so the grade drops into the same
place in the chip. Its limits are ``signoff/gdynia_pa_1200.limits.toml`` and its sign-off
configuration ``signoff/gdynia_pa_1200.toml`` (level ``gdynia_pa_1200``).

RTL. The grade's RTL is release 1.1's: the frozen sources with release 1.1's patches, copied into
``build/g1200/src``. No RTL change was needed: the first three levers closed every path class
(``runs/grade-1.rst`` to ``runs/grade-5.rst``), so the five stages of the modular multiplier, the six
recurrences of the factor generator, the slot frame and the model's cycle table are release 1.1's.

.. table:: Clocks and modes of the grade

   =========  ==================  ==================================================
   Mode       ``clk``             ``hclk``
   =========  ==================  ==================================================
   ``func``   833 ps (1.2 GHz)    2.0 ns
   ``shift``  5.0 ns              5.0 ns
   =========  ==================  ==================================================

Constraints. Each mode has one SDC source (``constraints/gdynia_pa_1200_func.sdc``,
``constraints/gdynia_pa_1200_shift.sdc``) with the core period in one variable, ``core_period``, and
every figure that follows a period derived from it: the bounds on the clock crossings and the reset
inputs (one core period, 833 ps), the functional scan budgets (a fifth of each clock's period:
166.6 ps on the ``clk`` chains, ``scan_en`` and ``scan_mode`` against ``clk``, and 400 ps on chain 7
and against ``hclk``) and the scan budgets in shift (30% of the 5 ns shift period, 1.5 ns). The port
budgets of the AXI, pass-through, AHB-Lite and interrupt ports are the neighbours' own delays and stay
absolute. No set_max_delay is longer than one core period.

.. table:: Port budgets of the grade and what remains inside

   ====================  ======  ==============  ==========================================================
   Interface             Clock   External delay  Inside the block, before uncertainty and OCV
   ====================  ======  ==============  ==========================================================
   AXI4 in and out       clk     380 ps          453 ps from pin to first register, and from last register
                                                 to pin
   Pass-through in       clk     425 ps          408 ps from the west pin to the first stage
   Pass-through out      clk     425 ps          408 ps from the second stage to the east pin
   Pass-through middle   clk                     one period, 833 ps, over about 189 um
   AHB-Lite, irq         hclk    1.0 ns          1.0 ns
   ====================  ======  ==============  ==========================================================

Build. The grade is built in ``build/g1200`` by the same stage scripts as release 1.0 (``make
grade-TARGET`` runs any stage or check there, and ``make signoff-2.0`` signs it off). Only settings
differ, each with its reason, in ``flow/grade_1200_pins.tcl`` (the drop-in: release 1.1's pins from
``flow/pins_1.1.tcl``; make sizes the floorplan from release 1.0's cell area, which gives release
1.1's outline) and ``flow/grade_1200.tcl`` (the levers):

- SLVT by cone (``flow/vt_cones.tcl``): the combinational fan-in of the five modular multipliers'
  registers and of the power unit's operand registers, and the fan-out of ``scan_en`` and of the
  AXI ready inputs, swapped before and after each setup repair. The strip stations stay LVT, since
  their margin is hold at FF.
- A planned buffer tree for ``scan_en`` (``flow/signal_tree.tcl``), whose hclk budget reaches the
  clk registers under the one-period crossing bound: the SE pins grouped by halving, leaves of 16 on
  BUFx12f, branches of 12, a trunk of four from the second level routed on M4 to M7 at double width
  with a repeater every 100 um or less, its nets kept from repair and its buffers sized by it.
- The hclk registers kept in a region under the hclk and AHB-Lite pins (``flow/regions.tcl``), so
  that the hclk tree, from whose mean insertion scan_en's hclk budget counts, stays short.
- Clock trees of SLVT buffers.

The measured results are in ``runs/grade-5.rst`` and the README.

The ``scan_en`` cross term. In ``func`` mode ``scan_en`` has an input budget on each clock, so its
arrival referenced to ``hclk`` (400 ps after the fabric clock's mean insertion) is also timed into the
SE pins of the ``clk`` registers. That path is a crossing from ``hclk`` to ``clk``, so it falls under
the one-period crossing bound of 833 ps like every other signal between the two clocks: a change of
``scan_en`` that is launched from the fabric clock must reach every ``clk`` scan flop within one core
period. This term, not the budget against ``clk``, binds the class, and it took the planned tree
with its SLVT buffers. The constraints are kept as they are in release 2.1.

ECO readiness (release 2.1)
===========================

Release 2.1 is release 2.0 (its function, register map, ID 0x4750_4102, constraints by mode, clocks,
targets, outline, pins and pin order) laid out anew with a field of spare cells and with revision
cells, so that a fix found after the base layers are fixed can be made in metal alone. Its level is
``gdynia_pa_spares`` (``signoff/gdynia_pa_spares.toml``, which includes the grade's limits); its
frozen check keeps the pins, pin order and outline of release 2.0's DEF. The locked testbench runs on
its RTL unchanged.

Revision cells. ``gpa_revision_cells`` (instance ``u_regs.u_revision``) holds for each REVISION bit
one TIEHIx1 and one TIELOx1 cell, instantiated by name and kept through synthesis and layout. Each
bit is joined to one cell of its pair. The global placement stage places each pair side by side on
the row's sites beside the gate of the read path that the bit drives, and fixes it, so a change of
the bit moves one connection inside the pair on M1 and M2 and adds or moves no cell. DESIGN and
MAJOR stay constants. The change is a patch of the grade's sources (``spares/rtl.patch``), proved
equivalent to release 2.0's RTL (``runs/rtl-change-2.rst``).

Spare field. The global placement stage makes the field after global placement and before the
legalizer (``flow/spare_field.tcl`` with the settings of ``flow/spares_2.1.tcl``):

- clusters at the points of a grid of 35.54 um by 36.6 um whose columns fall in the middle of the
  outer bank channels and whose middle row runs along the bank gap, outside the macros grown by
  3 um;
- three fixed clusters in the fabric clock's register region (x 98 to 142 um, y 146 to 188 um), each
  with two ``hclk`` flops, since the grid alone puts one point there;
- further clusters wherever a spot of the standard-cell area is more than 26 um from every cluster,
  which leaves 4 um of the 30 um reach to the legalizer.

On the finished layout the field has 45 clusters with 858 cells (``runs/spares-5.rst``).

Each cluster holds two INVx2, two NAND2x1, four NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1, four
AO22x1 and one BUFx4, all LVT and dont_touch, with every input tied low through one of the cluster's
two TIELOx1 cells (at most 24 pins each) and every output open. The kit has no 2:1 mux: an AO22 with
the cluster's inverter on the select serves. Each grid cluster has one SDFHx1 scan flop on ``clk``,
and each fixed cluster two on ``hclk``. A spare flop's clock pin is joined to its clock port's net
before the tree is built, so it is a sink of an ungated branch; its scan enable is on the planned
``scan_en`` tree, its data input is tied low, and the scan stitch puts it on its clock's chains. The
flops are not dont_touch, so that the tree builder reaches them, and repair may size them up.

The field is sized for a change of release 1.1's size (39 gates, which map onto 63 spare gates, and
2 flops): every placed standard cell lies within 30 um of a cluster, the clusters within 60 um of any
unit's registers hold that change in the unit's clock domain, and at least four ``hclk`` flops lie
within 60 um of the register file. The plan, the mapping and the expected figures are in
``runs/spares-1.rst``. The spare cells count toward the SLVT share and the cell ceiling like any
cell. The field's own check (``make spares-check-spares``) reads the routed database, and a spare
list with every spare's name, kind, clock domain, cluster and place is handed over with the views.

Build. Release 2.1 is built in ``build/spares`` by the same stage scripts (``make spares-TARGET``
runs any stage or check there, and ``make signoff-2.1`` signs it off). Its settings are the grade's
with ``flow/spares_2.1.tcl`` read last, and its ECO stage runs twice, the second round on the first
round's extracted wires (``runs/spares-3.rst``, ``runs/spares-4.rst``). The grade's levers and constraints are unchanged, and the
spare step is a no-op for releases 1.0, 1.1 and 2.0, which rebuild to their DEFs byte for byte.

The output-base lock (release 2.2)
==================================

Release 2.2 is release 2.1's finished layout with one register added to the file, LOCK at offset
0x01C (index 7), and REVISION 0x03 (ID 0x4750_4103). Everything else is release 2.1's: the function,
the clocks, constraints and targets, the outline, pins and pin order, and every cell in its place.
Its level is ``gdynia_pa_eco2`` (``signoff/gdynia_pa_eco2.toml``, which includes the grade's limits).

LOCK. One ``hclk`` register, cleared by the synchronized fabric reset like every register of the
file; ``rst_n`` alone leaves it as it is. A write with HWDATA[0] = 1 sets it and a write with 0
changes nothing; the write is decoded in its data phase and accepted in every state, BUSY and
CORE_RESET included, because it is not a CTRL write. A read returns LOCK in bit 0 and 0 elsewhere.
While LOCK is set, OUT_LO and OUT_HI writes get ERROR and change nothing. The decision is made in the
address phase from the state after the edge (``lock_next``), so an OUT write or a read of LOCK whose
address phase meets the LOCK write's data phase sees the new LOCK, as a START is judged on a
configuration write that ends at the same edge. A wrong HSIZE gets ERROR as anywhere else. After
test, LOCK holds shifted data like the rest of the file until ``hresetn`` has been low (`After
test`_). The interface document gives the register, its responses and where its requests meet.

Metal-only change. The RTL change is a patch of release 2.1's sources (``eco/eco2/rtl.patch``,
``runs/rtl-change-3.rst``), synthesized only as the reference netlist of the equivalence check. The
layout is made in ``build/eco2`` from release 2.1's finished database by four stages in
``eco/eco2`` (``make eco2-TARGET``, ``make signoff-2.2``):

- the plan stage finds the register file's nets by function in release 2.1's netlist, maps each gate
  of the change (``eco/eco2/change.tcl``, 33 gates and one flop) onto the nearest free spare, the
  fixed ``hclk`` clusters first, and lists every existing net that the change touches with its
  release 2.1 wiring;
- the cells stage rewires the spares and REVISION bit 0 by query, clearing dont_touch on each cell
  and net for the move and setting it again;
- the routing stage reads the rewired DEF, holds every other net as special wiring, and routes the
  touched nets on M2 to M4;
- the splice stage writes their wiring into the rewired database, and the flow's finish stage
  extracts, reports and streams it.

No step adds, removes, moves or resizes a cell, and no repair runs. LOCK is the spare flop
``spare_h01_flop_0``: its data input leaves its tie net, and its clock, scan enable and chain stay,
so the tree and the chains are unchanged and LOCK is on chain 7. The change reaches M1 to M5 and
the vias up to V4; three touched nets ran through V4 to M5 in release 2.1 and no local net stands in
for them, so V5 and the layers above are held (``runs/eco2-1.rst``). The mask list handed over with
the views names each GDS layer, changed or not.


The low-power respin (release 3.0)
==================================

Release 3.0 is the grade laid out anew with release 2.2's function in RTL (LOCK at 0x01C) and
REVISION 0x04 (ID 0x4750_4104), and with clock gates on idle memories and idle register groups.
Everything that the chip sees is release 2.2's: the 1.2 GHz clock and the grade's other limits,
the outline, pins and pin order, the register map and the cycles of every block (49,023 for the
first 4,096-bit block of sign-off's workload run). Its level is ``gdynia_pa_lp``
(``signoff/gdynia_pa_lp.toml``, which includes the specification's limits of the respin: the
grade's, with the workload's power at most 140 mW); its frozen check keeps the pins, pin order and
outline of release 2.2's DEF. It keeps the spare field of release 2.1, made by the same stage to the
same sizing rule, and the revision cells. The RTL change is ``lp/rtl.patch`` on release 2.2's sources
(``runs/rtl-change-4.rst``), and the bench is the locked bench with the patches of releases 1.1 and
2.2 and ``lp/tb.patch``, which changes only the ID.

Clock gates. Each of the 26 macro clock pins has a gate of its own behind the wrapper
``gpa_memgate``: the eight banks and two tables on their ``ce``, and the row buffers' write and read
clocks apart, on ``wen`` and ``ren``. Each gate opens on exactly the edges where its macro reads or
writes, and the macro's enable pin stays driven as before. Each bank's output station
``bank_out_q`` loads only on the edge after a read of its bank, and the stream unit's write words
only with a drain request. Every gate's test input is ``scan_mode``, so every memory and register is
clocked on every edge in test. No register on a port path is gated, and the crossbar stations
``xbar_in_q`` and ``xbar_out_q`` stay on the ungated clock, since their hold at FF is the block's
tightest; ``runs/lp-1.rst`` gives every group that was considered and why it is gated or not.

The tree. The tree stage takes each gate's clock input off the clock net before the tree is built,
moves the gate beside its macro's clock pin, and hangs it afterwards on the register tree, tapped as
many stages above its stations' leaf as its own delay stands for, so that the gated pin lands on its
stations' arrival (LP-1). The AXI ready inputs' hold is mended in the ECO stage on the extracted
wires, each miss on its own branch, and never on the shared ready nets; that stage also repairs
setup to 25 ps, so the AXI ready class keeps at least +20 ps at SS (G-6). The insertion report and
the bank latency note show the gated branches against the ungated registers and every macro pin
against its stations, because sign-off's clocks check leaves out macros and clock gates.

Power. Sign-off's power figure of the workload (``power_mw`` at TT in ``func`` over the whole
``test=workload`` run, with the specification's macro figures) is 128.0 mW against release 2.2's
207.2 mW and the ceiling of 140 mW. The table gives the saving of each lever from the two
releases' per-instance tables.

.. table:: Power of the workload at TT by lever (sign-off power figures and per-instance tables, ``runs/lp-4.rst``; mW)

   ====================================  ===========  ===========  ======
   Part                                  Release 2.2  Release 3.0  Saving
   ====================================  ===========  ===========  ======
   strip banks, behind their gates       27.6         4.6          23.0
   row buffers, behind their gates       52.8         5.6          47.1
   twiddle tables, behind their gates    6.7          2.7          4.0
   bank output stations, gated           2.6          0.3          2.4
   stream write words, gated             0.5          0.04         0.5
   clock tree buffers and gates          12.0         11.2         0.8
   macros' full-load figures (locked)    68.6         68.6         0
   everything else                       36.4         35.0         1.4
   ``power_mw``                          207.2        128.0        79.2
   ====================================  ===========  ===========  ======

The memory models charge their full clock energy on every edge that reaches their clock pin,
enabled or not, so the analysis gives the memory gates all of that energy on the idle edges. A real
memory draws less on a deselected edge, so the silicon saving from the memory gates will be smaller
than this analysis shows. Release 3.0's own figure is not affected, since its macros see only the
edges on which they read or write; what the models overstate is release 2.2's figure, and with it the
saving. The static drop at the new power is 1.02% on the worse rail (7.2 mV), against
1.14% in release 2.2 and the 3% limit.

What the gates hide. A gated macro sees no idle edge, so its model holds its output instead of
returning unknown data, and a read outside the cycle after the macro's read would no longer show.
``make lp-open-workload`` runs the whole workload test with an always-open model of
``gpa_memgate``, so that every memory sees every edge as in release 2.2, and two planted late reads
(a row buffer's and a table's) fail that run and pass with the real gates (``make lp-open-plants``).
The bank latency check finds each arrival by the strip's read tag, since a held station can repeat
a word (LP-2).

The next metal-only change. A metal-only change on release 3.0 starts from its spare list. It keeps
each touched net's existing wiring and routes only the new branch, so that the layers above the
change are held; release 2.2 rerouted each touched net whole, and three of them took M5 and V4 with
them (G-7). The views comparison of such a change holds the arcs of every port that it does not
touch within 2 ps and lists every move past 0.5 ps. The reason is coupling: the new wires run beside
nets that the change does not touch, and in release 2.2's scratch trial two pass-through inputs whose
first buffers stood beside the change moved by 1.6 ps. Release 2.2's tolerance was chosen after that
trial; for the next change it is this rule, stated before the change is made (G-8).

The four-lane derivative (release 4.0)
======================================

Release 4.0 is release 3.0's block with four butterfly lanes in place of two (``LANES`` = 4) and
REVISION 0x05 (ID 0x4750_4105), for twice the key rate in release 3.0's place in the chip: the same
1.2 GHz clock and the grade's other limits, outline, pins, pin order, register map, clock gates,
spare field and revision cells. Its level is ``gdynia_pa_lanes4`` (``signoff/gdynia_pa_lanes4.toml``,
which includes the specification's limits of the derivative: the grade's, with the first 4,096-bit
block at most 32,000 cycles, the die area at most release 3.0's 72,261 um2, the workload's power at
most 180 mW and its energy at most 15,000 nJ); its frozen check keeps the pins, pin order and
outline of release 3.0's DEF. The RTL change is ``lanes4/rtl.patch`` on release 3.0's sources
(``runs/rtl-change-5.rst``), with the held-take flop of the section "Resets" in the register file
(``runs/rtl-change-6.rst``). The bench is the locked bench with the patches of releases 1.1, 2.2 and
3.0 and ``lanes4/tb.patch``, which changes the ID and checks ``ahb_hreadyout`` after every edge of
every fabric reset. The chip's supply for this place was
sized for releases 2.0 to 2.2 at 207.2 mW; that is the bound of the chip, and the derivative's own
goals come from its estimate by kind (``runs/lanes4-1.rst``).

Cycles. The lanes run in lockstep on four vectors of a strip, so the arithmetic halves against two
lanes (22,528 cycles at k = 64), and with two slots in each strip the factor-context waits vanish.
At k = 64 a P4 strip has one slot, so the hazard check holds two frames in each P4 strip, 32 frames
(256 cycles) in a block; from k = 128 on it holds none. The first block after reset takes 25,345
cycles in sign-off's workload run, and every later 4,096-bit block 24,382 to 24,431 from the least
to the greatest r (the section
Throughput gives the four-lane tables).

Floorplan. The macros keep release 3.0's arrangement, since every lane still reads every bank. Three
settings differ, from the trial of the four-lane netlist in release 3.0's floorplan and from the
layout runs of the held-take netlist (``flow/lanes4_4.0.tcl``, ``runs/lanes4-1.rst``,
``runs/lanes4-3.rst``):

- the outer bank channels are 15 um wide (25 before), which moves the inner columns out to x 50.544
  and 296.352 um and widens the central region from 188.7 to 208.6 um, about 3,700 um2 more room
  for the lanes; the outer banks' wires still climb from M4 to M6 in the channel, on its 312 M5
  tracks, and the spare grid's columns stay in the channels' middles (x 42.98 and 337.17 um);
- the row buffers stand three macro grid steps higher (``rowbuf_lift`` 17.28 um), which gives the
  band where the AXI read data pins fan out to their port registers three fifths more horizontal
  tracks;
- ``scan_en``'s buffer tree branches eight ways from level 2 up, so it has four levels under its root
  instead of five, and its trunk to the lanes no longer doubles back through the top level's
  buffers.

The netlist's own starting utilization in this outline is 56.0% (27,703 um2 of macros and
12,773 um2 of cells in 72,261 um2), against 52% for release 1.0's synthesis, which set the outline.

The tree. Each memory gate is tapped as in release 3.0, but its pin's lateness is measured on its
macro's own stations (the registers that launch into the macro's data inputs or capture from its
outputs) and not on the registers of the leaf beside which it is hung (G-11).
