=====================================
grinnell-qrd design specification
=====================================

grinnell-qrd computes uplink beamforming weights for 40 user contexts of an
8-antenna small cell. For each context it keeps a QR-RLS factor of the
received snapshots and the reference signal, updates it with every snapshot by
square-root-free (Gentleman) Givens rotations, and on request solves the factor
for eight complex weights. The block runs on one clock, ``clk``, at 82.5 MHz
(12.12 ns) in sky130hd, and is built as a top level, ``grinnell_qrd``, with four
hardened engine partitions, ``qrd_engine``.

You will find the ports and packet formats in "grinnell-qrd
interface".

Data flow
=========

Snapshots and commands arrive as packets on the 64-bit AXI4-Stream slave
``s_axis_snap``. ``qrd_ingest`` collects packets into frames. Each frame has
one slot per context in one of two sample buffers (ping-pong SRAMs SB0 and
SB1). While one buffer fills, the other drains. ``qrd_scheduler`` reads the
draining buffer, applies each context's jobs in order, and dispatches update and
init jobs to the four engines. Each engine reads a context's factor from its
bank, rotates the snapshot into it and writes it back. A solve job is served by
``qrd_backsub``, which reads the factor through the readout port and streams
eight weights on the 32-bit AXI4-Stream master ``m_axis_wgt``.

.. table:: Units

   ===================== ========= ==========================================================
   Unit                  Level     Function
   ===================== ========= ==========================================================
   ``qrd_ingest``        top       packet parsing, drop rules, frame control, buffer writes
   ``qrd_scheduler``     top       context table, job order, dispatch, init after reset
   ``qrd_xbar``          top       bank slots, readout steals, bank and return pipeline
   ``qrd_backsub``       top       readout, back-substitution, weight stream
   ``qrd_engine``        partition context slots, shadow sample sets, boundary and internal cell
   ``qrd_boundary_cell`` engine    d update, reciprocal, rotation s and scale factor delta
   ``qrd_recip``         engine    seed table and one Newton step
   ``qrd_internal_cell`` engine    x' and R' for one factor entry per cycle
   ``qrd_sram_512x32``   both      wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``
   ``qrd_clock_gate``    both      wrapper of ``sky130_fd_sc_hd__sdlclkp_*``
   ``qrd_reset_sync``    top       reset synchronizer with test bypass
   ===================== ========= ==========================================================

Factor and update
=================

Factor layout
-------------

A context holds a unit upper-triangular factor R (8 x 8), a real diagonal d
(8 entries) and a reference column z (8 entries). Column 8 of R is z, so R has
rows 0 to 7 and columns 0 to 8. Row i is stored as d_i, then R_i,i+1 to R_i,7,
then z_i. Row i starts at word W_i, with W = 0, 9, 17, 24, 30, 35, 39, 42, and a
context is 44 words. The word of R_ij (j > i) is W_i + j - i.

Context c lives in bank ``c mod 4`` at base address ``44 * (c div 4)``, so a
bank holds ten contexts in words 0 to 439. Words 440 to 511 are never accessed.

.. table:: Number formats

   ========== ====== ========= ============== =====================================
   Quantity   Bits   Fraction  Range          Encoding
   ========== ====== ========= ============== =====================================
   sample     12+12  11        [-1, 1)        two's complement I and Q
   x, x'      16+16  13        [-4, 4)        two's complement I and Q
   R, z, w    16+16  13        [-4, 4)        word bits 15:0 I, bits 31:16 Q
   d          32     22        [0, 1024)      unsigned word
   delta      24     23        [0, 2]         unsigned, 1.0 = 2^23
   s          18+18  15        [-4, 4)        two's complement I and Q
   r          19     18        (0.5, 1]       unsigned
   ========== ====== ========= ============== =====================================

A sample enters the x vector shifted left by two bits (x = sample * 4 in
integer terms). The snapshot has nine samples: x_0 to x_7 from the antennas
and x_8 from the reference.

Integer operators
-----------------

All arithmetic below is on integers of the encodings above. ``rnd(v, n)`` is
``(v + 2^(n-1)) >> n`` with an arithmetic shift, so halves round up.
``sat(v, w)`` clamps v to the signed w-bit range. ``shr(v, n)`` is ``rnd(v, n)``
for n > 0, v for n = 0 and ``v << -n`` for n < 0. Products are exact unless
named truncated, and every intermediate value is held wide enough to be exact
until the named rounding.
A complex product (a_r + j a_q)(b_r + j b_q) is computed as the two exact sums
``a_r b_r - a_q b_q`` and ``a_r b_q + a_q b_r``, each rounded once.

Four products of the boundary cell are truncated, as described under
Truncated products. Every other product is exact before its single rounding.

Boundary cell (row i)
---------------------

Inputs are d_i (read from the bank), delta_i (delta_0 = 2^23), x_i from the x
vector and k from the job. The seed table holds
``SEED[n] = rnd(2^19 / (257 + 2n), 1)`` for n = 0 to 127, values 513 to 1020.

::

   p   = xr*xr + xq*xq                      # 32 bits, fraction 26
   pr  = rnd(p, 4)                          # fraction 22
   t   = rnd(T(pr, delta), 23)              # fraction 22
   ld  = d - (d >> k)                       # lambda d, lambda = 1 - 2^-k
   dn  = min(ld + t, 2^32 - 1)              # d_i', written back
   de  = max(dn, 1)
   lz  = count of leading zeros of de in 32 bits
   m   = (de << lz) mod 2^32                # bit 31 set
   sd  = SEED[(m >> 24) mod 128]
   mq  = m >> 16
   r   = rnd(N(sd, mq), 17)                 # sd (2^26 - mq sd), 1/m, fraction 18
   g   = rnd(G(delta, r), 23)               # delta / m, fraction 18
   s_r = sat(shr( g * xr, 25 - lz), 18)     # s = delta conj(x_i) / d_i'
   s_q = sat(shr(-g * xq, 25 - lz), 18)
   lq  = (ld << lz) >> 16                   # 16 bits
   delta_next = min(rnd(S(g, lq), 10), 2^23)  # delta lambda d_i / d_i'

The reciprocal error after the Newton step is below 2^-15 of 1/m, against
about 2^-8 (4.2 x 10^-3 at most) for the seed alone.

T, N, G and S stand for the values that the truncated arrays of the table in
Truncated products form: the product less its dropped bits, plus its
correction (for N, ``sd 2^26 - mq sd^2`` in the same way). Their error keeps t
at zero or above, so d never falls below 1 once it is 1
or more: ``ld >= 1`` for every ``d >= 1``, and an init writes 2^18. The
``max(dn, 1)`` above is therefore never taken.

Truncated products
------------------

A truncated product is formed by the same radix-4 Booth array as an exact one
(rows not sign-extended, each sign bit inverted and the sum of the sign
weights in a constant row), with every partial-product bit below column c
dropped, the +1 of a negative digit and the constant row's own low bits
included. The constant row carries instead the correction C, the mean of
the dropped bits for uniformly distributed operand bits (operand bits that
the engine pads with zeros stay zero), rounded to column c. Bits below c
never reach the adder, so C has none there.

The worst-case error (WCE) is defined as in "Scalable Construction of
Approximate Multipliers With Formally Guaranteed Worst Case Error",
Section II, equation (1), the largest difference from the exact value over
all operands. For an array that drops every cell below a column, Section III
gives it as the sum, over the dropped columns, of the column's weight times
its count of partial-product bits (equation (4) with h = 0 and v = c). In a
Booth array, column j below c holds n_j bits: one of each row that spans it
and the +1 of each digit whose row starts there. The dropped value D then lies
between the constant row's low bits L and ``L + sum of n_j 2^j``, so

::

   WCE = max(C - L, L + sum over j < c of n_j 2^j - C)

Each truncated array holds one product, so the composition of Section IV,
equation (5), is not needed.

.. table:: Truncated products

   ======= ==================== ========= ==== ========= =========== ==========
   Array   Product, operands    Rounded   c    C         WCE (units  Mean error
           (bits in use)        at                       of result)  (units)
   ======= ==================== ========= ==== ========= =========== ==========
   T       pr (28) x delta (24) 23        19   5 x 2^19  0.3125      +0.0078
   N       sd 2^26 - mq sd^2,   17        13   4 x 2^13  0.25        +0.0234
           sd^2 (20) x mq (16)
   G       delta (24) x r (19)  23        19   5 x 2^19  0.3125      +0.0312
   S       g (19) x lq (16)     10        6    2^6       0.125       -0.0237
   ======= ==================== ========= ==== ========= =========== ==========

The second operand named is Booth recoded. A digit takes its sign from the
top bit of its triplet, inverted in N, whose rows are negated, so the triplet
111 (000 in N) gives an inverted zero row with its +1.

A unit is one LSB of the rounded result, and the mean error is C less the mean
of the dropped bits. Every WCE lies below half a unit, so a truncated result
differs from the exact one by at most one LSB, and only where the exact value
lies within the WCE of a rounding boundary. For T this means that t is never
negative: the exact t is at least zero, and the array can take at most 0.3125
of the 0.5 that the rounding adds. For N, the reciprocal over every one of the
2^15 mantissas differs from the exact Newton step in 2,241 of them, by one
LSB, and its largest relative error stays 1.94 x 10^-5 (0.64 x 2^-15). G's
error reaches s and delta_next as one LSB of g at most, which is the size of
g's own rounding.

The column counts n_j, from column 0 up, are 2, 1, 3, 2, 4, 3, ... (one more
every second column) for every array here, and L is zero. The other products
stay exact: the rotation pair m, because its x' feeds every later row, so that
at c = 5 and above it moved the weights beyond the truncation budget
(Accuracy), and at c = 3 it would save only 0.5% of the engine; the
update pair u, because the same array forms g x_i for d words with a rounding
column that moves with lz; and the power p and the back-substitution
products, which are small.

Internal cell (row i, column j > i)
-----------------------------------

Inputs are R = R_ij (read from the bank), x_i and x_j from the x vector, and
s = s_i from the boundary cell.

::

   m_r  = xi_r*R_r - xi_q*R_q ;  m_q = xi_r*R_q + xi_q*R_r
   xj'_r = sat(xj_r - rnd(m_r, 13), 16) ;  xj'_q likewise
   u_r  = s_r*xj'_r - s_q*xj'_q ;  u_q = s_r*xj'_q + s_q*xj'_r
   R'_r = sat(R_r + rnd(u_r, 15), 16) ;  R'_q likewise

x'_j replaces x_j in the x vector, and R' is written back to the word of R_ij.

Init
----

An init job writes ``d = 2^18`` (1/16) to the eight d words and zero to the
36 R and z words. The small positive d regularizes the first updates. The
largest s for a given d is ``sqrt(delta / (lambda d)) / 2``, which is 2.06 for
d = 1/16. Because ``d - (d >> k)`` equals d once d < 2^k, d never decays to
zero after an init, but on a row that carries only noise it can fall well
below 1/16. s then saturates at the edge of its range (17 times on the
sustained workload, where the exact value reaches 5.2), and the weights of that
context lose accuracy. The accuracy figures below include these cases.

R and z saturate at 4. They never do on the sustained workload of the test
cases, but they can on other workloads of the same kind, and the weights of
that context are then clipped (Accuracy).

Back-substitution
-----------------

The weights solve ``R w = z`` with R unit upper-triangular, so no division is
needed. Each accumulator starts at ``z_i << 13`` and takes exact complex
products::

   w_7 = z_7
   acc_i = (z_i << 13) - sum over j = i+1..7 of R_ij * w_j    (exact)
   w_i = sat(rnd(acc_i, 13), 16)                              (I and Q)

The products use the rounded weights w_j. Weights leave in order w_0 to w_7.

Accuracy
--------

The reference model runs the same updates in float64 from the same init, with
the same lambda, and compares weights.

The figures here are those of the sustained workload of the test cases,
which ``model/gen_vectors.py`` builds with seed 2001. On it, a weight differs
from float64 by at most 48 LSB of the 2^-13 format (magnitude of the complex
difference), or 0.55% of the norm of the weight vector. The workload has 40
contexts with k from 4 to 7 and 128 updates each, and solves every context
after 64 and 128 updates. Its snapshots carry two to four QPSK users through
Rayleigh channels with the same total gain at every antenna, at -17 to -9 dBFS
(RMS of the complex antenna sample, full scale 1; the reference's level drawn
from the same range on its own) and 18 dB SNR. The worst case is a k = 4
context where s saturates on a row that carries only noise. Solves within 64
updates of an init are not compared. You can repeat the measurement from the
repository root with ``python3 model/qrd_model.py accuracy
tests/cases/workload.snap.hex``.

Other workloads of the same kind can exceed these figures far, because s and
R then saturate more often. Built in the same way with seeds 3000 to 3047, 21
of the 48 exceed both 48 LSB and 0.55%. The largest errors are 3,155 LSB (31%
of the norm) at k = 4 on seed 3028 and 2,029 LSB (14.7%) at k = 6 on seed
3026, where R saturates too (8 and 10 times); with exact products the same
seeds give 3,158 and 2,031 LSB, so the formats, not the truncation, set them
(``runs/accuracy_seeds.rst``).

.. table:: Largest weight error on the sustained workload

   ===== ====== ================= ================= ============ ================
   k     Solves Release 1.0.1,    Release 1.1       Difference   Mean difference
                exact products    (LSB, of norm)    from exact   I, Q (LSB)
                (LSB, of norm)                      (LSB)
   ===== ====== ================= ================= ============ ================
   4     20     47.8, 0.55%       45.5, 0.52%       12           -0.11, +0.01
   5     20     15.0, 0.25%       17.0, 0.31%       8            +0.04, +0.14
   6     20     11.3, 0.31%       10.6, 0.25%       6            -0.07, -0.26
   7     20     15.7, 0.27%       17.8, 0.27%       8            -0.04, +0.08
   ===== ====== ================= ================= ============ ================

The truncated products have a budget of their own, measured against the same
model with exact products on the same inputs (``python3 model/qrd_model.py
truncation tests/cases/workload.snap.hex``). On the workload, for every k, no
weight may differ by more than 16 LSB in its I or Q part, and the mean
difference of the I parts, and of the Q parts, over all solves must lie within
0.4 LSB of zero. The float64 figure cannot judge truncation alone, because the
workload's worst context answers any change of rounding: rounding the
rotation's ties the other way (``x_j 2^13 - m + 4096``) moves its weights by up
to 12 LSB and their mean by up to 0.28 LSB, and the float64 figure at k = 4
from 47.8 to 45.0 LSB. The budget allows a third more than that. The last two
columns above are within it. A product that breaks it keeps more columns. On
the other seeds the truncated arrays move a weight by up to 25 LSB (seed 3019,
k = 4), and the mean of the I parts reaches +0.66 LSB (same seed and k); four
seeds exceed 16 LSB and eight have a mean beyond 0.4 LSB
(``runs/accuracy_seeds.rst``).

A muted antenna (``python3 model/qrd_model.py muted``) runs one context for
4,000 updates with x_3 at zero, at k = 4 and at k = 7. d_3 settles at 15 and
at 127 and never falls lower, the row below receives a delta of at least
2.0 x 10^6 (0.24), and every one of the last 100 updates changes the R
words of rows 4 to 7.

Engine
======

Context slots and shadow sample sets
------------------------------------

An engine holds ``CONTEXTS_IN_FLIGHT`` context slots (3 to 6, set in
``qrd_pkg``). A slot holds one job: its context, k, job type, x vector, delta,
s and progress. Each engine also has one shadow sample set per bank, which
takes a dispatched job (context, k, job type and nine samples) while the slots
are busy. A shadow job moves into a slot when no slot of the engine still has
reads or init slots to issue for that bank and a slot can take it. It then
issues its first read in the next valid slot of its bank, so jobs of one bank
follow each other without a gap. The engine reports the move on ``disp_taken``,
which frees the shadow for the next dispatch.

A slot can take a new job while its previous job still has writes in flight.
Per slot, the x vector is loaded from the shadow set when the new job's first
read data arrive, after the previous job's last read data. Its delta is set to
2^23 at the same time, and delta_8 of the previous job is discarded. Its s
register is written by the new job's first boundary result, after the previous
job's last R' stage has read s_7. x'_8 of the previous job's row 7 is never used
again and must not be written into the x vector, because it can arrive after
the new job's vector has been loaded.

Cycle timeline
--------------

Cycle numbers count request cycles at the engine's request pins. Bank access is
time-division: in cycle t, engine e owns bank (t + e) mod 4. The top drives
``slot_bank`` and ``slot_valid`` two cycles ahead, so the value seen on the pins
in cycle t applies to cycle t + 2. An engine issues a read only in a cycle with
slot_valid high for the bank of the job, and a job issues its reads in address
order, one word per valid slot, 44 in all.

.. table:: Timeline of one word read in cycle T

   ======== ===============================================================
   Cycle    Event
   ======== ===============================================================
   T        read request on the engine's north or south pins
   T+6      read data in the engine's response register
   T+6      boundary op (d word) or x' product (R or z word) starts
   T+20     write request of the same word on the engine's pins
   ======== ===============================================================

The write leaves exactly 20 cycles after the read. Because 20 is a multiple
of four, the write falls in the same engine's slot of the same bank, so the
write ports follow the same rotation as the read ports and never collide. An
engine has up to five writes in flight per job.

The boundary cell delivers s_i and delta_i+1 at most 12 cycles after d_i
arrives, and accepts delta_i in the cycle d_i arrives. Without stolen slots,
d_i is read at 4 W_i, arrives at 4 W_i + 6, and s_i is ready at 4 W_i + 18.
R_i,i+1 is read at 4 W_i + 4 and its R' must be on the pins at 4 W_i + 24, so
the R' stage has six cycles after s_i. The last row has the tightest case:
delta_7 is ready at 4 W_6 + 18 = 4 W_7 + 6, the cycle d_7 arrives. x'_j
must be in the x vector at most 8 cycles after R_ij arrives, which is the
distance from z_6 to z_7. A stolen slot only delays later reads, so it only
adds slack.

A job takes 44 read slots. With the next job of the same bank waiting in the
shadow set, its first read takes the following slot of that bank, so one slot
serves one update every 44 x 4 = 176 cycles. Four slots per engine then give 44
cycles per update per engine, which is compared with the required rate in
Sizes and margins.

Init jobs use the same slot schedule as updates. They issue no reads, and
write the init values at the write offset of each of their slots.

Completion
----------

``done_valid`` is high for one cycle with the context in ``done_context``, in
the cycle of the job's last write request on the engine's pins. The write
reaches the SRAM three cycles later. The top reacts no sooner than four cycles
after done_valid, so a later read of the context sees the written data.

Banks and crossbar
==================

Each factor bank is one SRAM. Port 0 takes engine writes and port 1 takes reads
from the engines and the readout. A read and a write of one address in one
cycle return undefined data from this SRAM. That cannot happen, because a
context is in at most one engine or in the readout at a time, and each of those
follows the completion rule above.

The read latency is six cycles for every engine and bank, and for the readout
port:

.. table:: Read pipeline

   ===== ==========================================
   Cycle Register
   ===== ==========================================
   T     engine request register (engine pins)
   T+1   crossbar input register
   T+2   bank address register (at the SRAM)
   T+3   SRAM internal latch, data driven after the falling edge
   T+4   read data capture register (see SRAM read capture)
   T+5   return mux register
   T+6   engine response register (engine pins)
   ===== ==========================================

Writes take the same first three stages, so a write on the pins in cycle T is
latched by the SRAM at the start of cycle T+3.

Readout steals
--------------

The readout port owns no slot. When ``qrd_backsub`` has a word to read in bank
b, the crossbar gives it the first cycle of bank b whose ``slot_valid`` has not
yet been driven, and drops ``slot_valid`` of the engine that owns that cycle.
Because ``slot_valid`` is driven two cycles ahead and registered, that cycle
is three cycles after the readout's request, and the readout's data arrive
nine cycles after it. Every cycle of a bank has an owner, so the
readout reads one word per cycle and a 36-word solve reads in 36 cycles plus
the few idle cycles that back-substitution inserts. The engine skips the
stolen slot, and its matching write slot stays empty. A stolen slot delays one
job by four cycles.

The reason for stealing without waiting for an idle slot is given in
"grinnell-qrd design review" (Second review, S1).

Scheduler
=========

Context table
-------------

For each context the table holds ``busy`` (a job is in an engine or the
readout is reading it), ``ready`` (an init has completed since reset), k (reset
value 4) and a pending init from reset. k is changed only by a configure job
and persists until the next configure or reset.

Job order
---------

A context's slot holds at most one job of each type in a frame, as set out in
"grinnell-qrd interface" (Frames and ordering). The scheduler runs the jobs of
one context strictly in the order below.

* init: dispatched to an engine when the context is not busy. Ready is set on
  its completion.
* configure: sets k in the table. It takes effect for jobs dispatched after
  it, and needs no idle context because a running job carries its own k.
* snapshot: an update, dispatched when the context is ready and not busy.
* solve: started on the readout when the context is ready and not busy.

After reset, every context has a pending init, which runs before any job of
that context from the buffers. A context is busy from dispatch until its
engine's ``done_valid``, or from the start of a solve until the readout has
issued the solve's last read. Its next job may start the cycle after that.

Dispatch
--------

A dispatch sends one job to one engine over the dispatch bus in seven beats,
in the format given in "grinnell-qrd interface" (Engine partition ports). The
scheduler keeps one credit per engine and bank. A dispatch to an engine's
shadow set of bank b takes the credit, and ``disp_taken`` for that bank
returns it. Any engine with the credit for the context's bank can take
the job. Contexts are served in round-robin order among those that can run.

Frames and buffers
------------------

A frame closes under the rules of "grinnell-qrd interface" (Frames and
ordering), which also say what the ingest takes until the draining buffer has
been read out. The draining buffer counts as read out once every job of
every slot in it has been dispatched, applied or started. The buffers then
swap, and the closed frame drains while the other buffer fills.

Sample buffer slot
------------------

Context c has words 8c to 8c + 6 of a sample buffer. The nine 24-bit samples
form a 216-bit string S, with sample n in bits 24n + 23 to 24n. Word w of the
slot holds bits 32w + 31 to 32w of S, and the top 8 bits of word 6 are zero.
The job flags and k of each slot are held in registers of ``qrd_ingest``.

Back-substitution
=================

A solve reads the 36 R and z words of the context, never the d words. The
readout reads z_0 to z_7 first, then column 7 (R_67 down to R_07), column 6,
and so on to column 1 (R_01). Each z word starts an accumulator, and each R
word is taken by the single complex multiply-accumulate as it arrives. The
readout leaves idle cycles where a word needs a weight that is not yet rounded.
The context is released as soon as its last read is issued. The weights go to
an output buffer, so the next solve can read while the previous one's weights
wait for ``m_axis_wgt_tready``.

Reset
=====

``rst_n`` is asserted asynchronously and released synchronously through a
two-stage synchronizer. While ``test_mode`` is high the synchronizer is
bypassed and ``rst_n`` resets the logic directly. Reset clears the
context table (all contexts pending init, k = 4), both buffers' job flags, the
ingest parser, the dispatch credits, the engines' slots and shadows and the
back-substitution state. The SRAMs are not reset. After reset the scheduler
runs the 40 init jobs, so every context is defined before any update or solve
reads it. You can send packets as soon as ``s_axis_snap_tready`` rises after
the release (see "grinnell-qrd interface", Top-level ports), and their jobs
wait behind the init jobs.

You must hold ``rst_n`` low for at least four ``clk`` cycles, two for the
synchronizer and two for the registered engine ports.

Sizes and margins
=================

.. table:: Capacity and bandwidth

   ============================ ============================== =============
   Resource                     Need                           Share used
   ============================ ============================== =============
   factor bank words            10 contexts x 44 = 440 of 512  86%
   sample buffer words          40 slots x 8 = 320 of 512      63%
   engine slots                 44 of 48 cycles per update     92%
   dispatch bus                 7 beats per 11 cycles          64%
   ingest write port            7 writes per snapshot          at most 64%
   readout                      36 words per solve             about 1%
   ============================ ============================== =============

An engine needs one update every 48 cycles. Four slots give one per 44 (see
Cycle timeline), so 4 cycles (8%) are left for stolen slots, dispatch gaps and
frame swaps. Four engines need one dispatch every 11 cycles, and a dispatch
takes 7. The ingest writes seven words per snapshot through one
port and takes six beats per snapshot, so it keeps ahead of the engines.

The sustained workload solves every context after each 64 of its updates, all
in the same frame. 40 solves read 1,440 words, about 1% of the bank slots over
64 frames. Their cost is the wait of the next frame's updates behind the
solves of the same contexts. At about 40 cycles per solve that wait is about
1,600 cycles per 64 frames, or 6% of the 28,160 cycles that the frames take at
44 cycles per update. The workload's figure is therefore expected near 47. It
is measured from the first snapshot beat accepted to the last weight beat,
times four engines, over the 5,120 updates.

Outlines
--------

Both outlines follow from the macro rows and the engine's synthesized area.
The west edge channel (40 um), three macros and their two 60 um gaps reach
x = 2,209.84 um, and the east edge channel 2,249.84 um. East of both rows a
corner of 150 um is left, which holds back-substitution and the crossbar's
readout register beside the north banks and the weight pins. The core's east
edge is then at 2,400.28 um on the site grid, and the die is 2,402.58 um
wide.

The engine band spans the same width. It holds the ingest and scheduler
(250 um at its west end), four engines with three 40 um channels, and a
channel of at least 40 um east of the last engine, so an engine can be at
most (2,400.28 - 250.24 - 120 - 40) / 4 = 497.5 um wide: 497.26 um with its
2.30 um core margins and its core on the site grid
(``flow/grinnell_qrd/outline.py --engine-width``). Its core is sized for 54%
utilization of its synthesized cells, with each flop counted at its scan
twin's area, since the scan swap comes after the floorplan. Release 1.1's
246,663 um2 of cells and 32,644 um2 more for their scan twins give a core of
492.66 x 1,049.92 um and a die of 497.26 x 1,055.36 um. With the spines of
Floorplan, the top's die is then 2,402.58 x 2,479.04 um.

A wider engine would make the band wider than the rows and their corner, so
the die would widen by four times the engine's gain while the band lost
little height, and a narrower one would only add height. The corner's width
is a choice: 150 x 717 um holds back-substitution's 32,700 um2 of cells at
half the placement density. Without a corner (a 434.70 um engine and a
2,252.16 um die), back-substitution spread over both spines, its accumulator
missed the period by 0.46 ns after the clock tree, and global routing
overflowed (``runs/top_plan_1_1.rst``). Release 1.0's engine, 585.12 x
1,017.28 um at the planned aspect ratio, made the band 2,852 um wide and the
die 2,852.00 x 2,458.34 um, and back-substitution sat in the corner that the
band left east of the north row.

Port budgets
------------

.. table:: Port budgets in the func mode

   ====================== =========== ============================== =================
   Port group             External    Left for the block (ns)        First register
   ====================== =========== ============================== =================
   ``s_axis_snap_*``      5.45 ns     12.12 - 5.45 - 0.36 = 6.31     in ``qrd_ingest``
   ``m_axis_wgt_*``       4.85 ns     12.12 - 4.85 - 0.36 = 6.91     in ``qrd_backsub``
   engine pins            7.27 ns     12.12 - 7.27 - 0.36 = 4.49     at the pin
   ====================== =========== ============================== =================

The engine's budget leaves 60% of the period to the top on each side, so the
top's spine paths between a unit register and an engine pin get 7.27 ns less
the engine's own clock-to-output or setup. Because every engine port is
registered next to its pin ("grinnell-qrd interface", Engine partition ports),
the same budget holds in all four positions.

SRAM read capture
-----------------

Read data leave the SRAM after the falling edge, so the capture register has
half a period, 6.06 ns, less the uncertainty and its setup. The SRAM has only
a typical model. At each corner its delays and checks are scaled by the
standard cells' own delay ratio between that corner and typical, and then by
10% (1.10 late at the slow corner, 0.90 early at the fast one). Figures that
rest on the SRAM model are estimates. The capture register sits within 100 um
of route from ``dout1``, whose load limit is 27.6 fF.

Clocking
========

``clk`` enters on the west edge. A top-level trunk feeds both spines. Each
engine's clock pin lies on its north edge, and the top tree is balanced to the
engines' insertion delay, which each engine's timing view gives. SRAM clock
pins are sinks of the spine trees, so the bank address and capture registers
stay close to the SRAMs in latency. Clock gates sit on the engine's context
slot and shadow registers and on the back-substitution datapath. ``scan_en``
opens every gate during shift.

Scan runs at 25 MHz (40 ns) in the shift mode with ``scan_en`` and
``test_mode`` high. The chains use ``sdfxtp`` and ``sdfrtp`` flops and are
stitched by placement into the engines and the top level as listed in
"grinnell-qrd interface" (Top-level ports). No chain ends on the reset
synchronizer's first stage.

Power
=====

The engines route on met1 to met4 and bring VDD and VSS out as met4 straps.
The top routes on met1 to met5 with its grid on met4 and met5. Its met5
straps cross the engines and the SRAM rings (vccd1 and vssd1 on met4), and it
is fed at both ends of every met5 strap on the west and east edges. The 3%
static IR budget is split into 2% for the top and 1% inside an engine. Each
SRAM is assumed to draw 6 mW, and each engine is loaded with the power of its
own run under the sustained workload.

Floorplan
=========

The die has three bands from south to north.

.. table:: Floorplan bands

   ============== ============ ===========================================================
   Band           Height (um)  Contents
   ============== ============ ===========================================================
   south row      40 + 417     edge channel, then SB1, BANK2, BANK3 in R0
   south spine    170          bank stages of BANK2 and BANK3, engine south pins, SB1 read
   engine band    1,055 + 5    ingest and scheduler, ENG0 to ENG3, east channel
   north spine    330          bank stages of BANK0 and BANK1, engine north pins, SB0 read
   north row      417 + 40     SB0, BANK0, BANK1 in MX, then the edge channel
   ============== ============ ===========================================================

The spines were first sized by their use on the routed top of release 1.0.1
(``scripts/region_use.py``). The north spine carried 26% of its area in
cells and 37% of its met3 tracks, and the die is now 16% narrower, so it
kept 260 um; the south spine carried 6% in cells and at most 12% of a
layer's tracks (met1), so it had 130 um. At those heights the first global
route of release 1.1's placed top overflowed, and the global router cleared
the overflow by detours. With its reserves for pin access cut to a fifth of
met1 and a tenth of met2, it routed without overflow in 3.06 m of wire, and
70 um more in the north spine and 40 um more in the south took that to
2.82 m (``runs/route_1_1.rst``, Top: congestion). The engine abstract blocks
met1 to met4, so every wire between the west end, the macros and the east
corner runs in the spines. At
130 um for both spines, in the first plan of release 1.0, global routing
overflowed in about 19,000 cells of its grid, spilling over the engines and
the north macro row.

Each macro's read port faces its spine, and its write port faces the die
edge. Write signals and ``addr1[8:2]`` reach a macro through the 60 um gaps
between macros, which carry a placement blockage except for buffers in the top
100 um. The engines are placed in R0 with ``north_`` pins on the north spine
and ``south_`` pins on the south spine, and plain channels of at most 40 um
between them. Snapshot pins are on the west edge between the macro rows and
weight pins on the east edge.

Soft blockages, which take only buffers, keep logic out of the channels that
carry wires: the channels between the engines and east of the last one, 30 um
of spine at each mouth of an engine channel and at the first engine's west
corners, and the edge channels of both rows, whose rows also take the SRAMs'
tie cells. The macro stage makes every blockage from the plan
(``flow/grinnell_qrd/blockages.tcl``), and the floorplan check
(``scripts/check_floorplan.tcl``, ``make top-check``) holds the placed top to
it, with its pin sides, macro places, chains and layers.

.. include:: model_checking.rst
