==============================
grinnell-qrd design review
==============================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the same kind found S1 to S5. Each row gives the
failing case, its severity, the fix that went into "grinnell-qrd design
specification" and the test or run that covers it. You can find whether that
test passes today in the project overview ("grinnell-qrd") and in
``tb/pending`` and ``signoff/pending``.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 12-cycle read-to-write offset, R_01 is read at cycle 4 and due
       for writing at 16, but s_0 is ready only at 18. Delaying the reads
       costs two slots a row, 60 cycles per update.
     - serious
     - One read-to-write offset of 20 cycles, a multiple of four. x' is
       formed on arrival and R' after s_i. Up to five writes in flight per
       job. The timeline is in "grinnell-qrd design specification" (Engine,
       Cycle timeline).
     - ``model/schedule.py`` timeline checks; bench ``test=workload``
       (``FIGURE cycles_per_update``)
   * - R2
     - One context per bank holds its slot until its last write, and the next
       dispatch takes at least 8 more cycles, about 51 cycles per update.
       Choosing the count by cells alone can pick 3 contexts (64 cycles).
     - serious
     - A shadow sample set per bank, so the next job's first read follows the
       last one. ``CONTEXTS_IN_FLIGHT`` is at least 4 and chosen among counts
       that meet 48.
     - bench ``test=workload`` at the chosen count; a run at each count tried
       (``runs/``)
   * - R3
     - Idle read slots are 1 in 12 per bank, so a 36-word solve takes 432
       cycles, and with 5 or 6 contexts the readout can starve.
     - serious
     - The readout steals the next cycle of its bank at once (see S1). A solve
       reads in about 36 cycles.
     - Murphi bank model; bench ``test=solve_storm``
       (``FIGURE solve_latency_max``)
   * - R4
     - A configure overtaking a waiting snapshot of the same context changes
       its k. The same for an init between two snapshots, a solve overtaken by
       the next update, and a solve right after reset that reads an
       uninitialized context.
     - serious
     - One job order per context. Flags and k per slot, applied init,
       configure, snapshot, solve. An out-of-order packet closes the frame. No
       solve before init completes or while busy, no update while an older
       solve is reading.
     - Murphi context model; bench ``test=ordering``
   * - R5
     - A reset after a header and two payload beats makes the source resume
       with beat 3, which is decoded as a header. Contexts 44 to 47 wrap past
       word 511 onto contexts 0 to 3.
     - serious
     - Headers carry a nonzero code in bits 63:56, which payload leaves at
       zero. Beats are discarded until a header. A wrong length, a context
       above 39 or a bad k drops the whole packet.
     - bench ``test=reset_beats``, ``test=malformed``
   * - R6
     - With eight active contexts, frame n+1 waits, frame n+2 closes but
       cannot swap, and frame n+3's snapshot overwrites frame n+2's.
     - serious
     - From any frame close until the draining buffer has been read out
       completely, the ingest takes at most one more beat, which waits in its
       input queue, and ``s_axis_snap_tready`` is low otherwise.
     - bench ``test=short_frames``
   * - R7
     - ``addr1[6:2]`` and ``addr1[8:7]`` face the die edge in both rows, and
       ``clk0`` is 375 um from the spine.
     - minor
     - The real pin map is used. Those address bits are registered at the gap
       mouth, and buffers are allowed in the top 100 um of each gap.
     - floorplan check script; top global route with no overflow in the gaps
   * - R8
     - ``dout1`` allows 27.6 fF, and 300 um of route is 41 to 64 fF.
     - minor
     - The read data capture register sits close to ``dout1``, as given in
       "grinnell-qrd design specification" (SRAM read capture).
     - sign-off ``electrical`` at the top
   * - R9
     - The busiest spine cut carries about 232 wires against about 287 tracks
       in a 100 um spine, before local nets.
     - minor
     - Spines of 130 um. Long buses may use met5 over the engine band.
     - top global-route congestion map
   * - R10
     - The plan's rates for other counts were wrong: 3 contexts give 64
       cycles, and 5 or 6 gain only 2 to 4%.
     - minor
     - Figures corrected.
     - ``model/schedule.py`` at 3 to 6 contexts; runs at each count tried
   * - R11
     - The catch-all port entry (50% of the period) was read as binding the
       named ports too.
     - none
     - No change. The sign-off tool binds 5.45 ns, 4.85 ns and 10 ns to the
       named ports and 50% only to ports without a named entry.
     - ``signoff run --early`` on the top

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One solve is due every 768 cycles. With a steal only after 32 cycles of
       waiting, a word takes about 22 cycles and a solve about 800, so solves
       fall behind. If all 40 solves fall in one frame, the next frame waits
       for 40 solves in series (about 3,100 cycles) and the rate exceeds 48
       cycles per update.
     - serious
     - The readout steals the next cycle of its bank without waiting. The
       context is released once its last word is read, and
       back-substitution keeps an output buffer so that reading continues
       while weights wait. The workload puts all 40 solves in one frame.
     - bench ``test=workload`` and ``test=solve_storm``;
       ``model/schedule.py``
   * - S2
     - Read data leave the SRAM after the falling edge, so the capture path
       has 6.06 ns. A 10% derate on a typical access time does not cover the
       slow corner, where the SRAM's transistors are as slow as the cells'.
     - serious
     - At each corner every SRAM delay and check is scaled by the standard
       cells' delay ratio between that corner and typical, and the 10%
       margin is added on top. The half-cycle path closes with those values.
     - sign-off ``timing`` at ss_100C_1v60 with the SRAM derate in the SDC
   * - S3
     - The top's IR analysis has no load for the four engines, which hold most
       of the cells, so the top can report under 2% while the real drop is
       above it.
     - serious
     - Each engine instance is loaded with the power of its own routed run
       under the sustained workload, which is what the sign-off tool uses
       for a hardened block when no other figure is given. No figure is
       overridden in the top's configuration.
     - sign-off ``ir`` at the top (not run yet)
   * - S4
     - k lived only in the buffer slot, with no value after reset, so a
       snapshot without a configure in its frame used a random k.
     - serious
     - The scheduler's context table holds k and gives it a reset value. A
       configure changes it in job order, as set out in "grinnell-qrd design
       specification" (Scheduler, Context table).
     - bench ``test=ordering`` and ``test=workload`` (one configure, 128
       frames)
   * - S5
     - A reset during a weight packet leaves the combiner mid-packet, and with
       no start marker it takes the next packet's first weight as weight 3.
     - serious
     - ``m_axis_wgt_tuser`` carries the weight index (0 to 7) next to the
       context. The combiner drops an unfinished packet when it sees
       index 0.
     - bench ``test=reset_beats``

Review of the area recovery
===========================

Release 1.1 takes area out of the engine with adder cells and truncated
products. Its plan was reviewed in the same way and gave A1 to A5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - For a d word the update pair forms g x_i with the addend
       1 << (24 - lz), and the boundary cell shifts the sum by 25 - lz to
       give s. Truncated at c = 10, the pair gives a wrong s_r in 29% of the
       unsaturated cases at lz = 13 and 94% at lz = 17 (g = 463,923 and
       x_r = -65 give -117,813 in place of -117,793).
     - serious
     - The update pair stays exact. Synthesis holds its final add out of
       the adder map, so that ABC maps the prefix adder from register to
       register.
     - boundary and internal cell unit benches on the model's operands;
       engine sign-off setup
   * - A2
     - Truncated at c = 20 with a correction of 4 x 2^20, t is -1 for about
       1% of delta when pr = 0. With one antenna muted, d of its row stops
       at 15 and then steps down to 0, delta of the next row becomes 0, the
       rows below stop adapting, and the next t = -1 wraps d to 2^32 - 1.
     - serious
     - t keeps c = 19 and a correction of 5 x 2^19. Its error stays below
       half a unit, so t is never negative and d never falls below 1. The
       specification states both.
     - ``python3 model/qrd_model.py muted`` (4,000 updates at k = 4 and
       k = 7); its operands in the boundary cell's unit bench; the
       ``corners`` case
   * - A3
     - With R = 0, the Booth rows of a zero multiplicand leave 2^c in the
       dropped columns for each negative digit, so the rotation's error is
       C - 2^c N and not 0. At c = 10, x_i = (-1366, 0) passes as
       (-1365, 0), and every x' of the first update after an init is hit.
     - serious
     - The rotation pair stays exact. At c = 5 and above it moved the
       weights beyond the truncation budget.
     - internal cell unit bench with R = 0; bench cases with an init and
       then updates (``corners``, ``workload``)
   * - A4
     - The float64 error at k = 4 is 47.8 LSB against 48, from one context
       whose s saturates, so a quarter LSB of truncation noise decides the
       acceptance.
     - serious
     - Truncation has its own budget against the model with exact products
       on the workload's inputs: at most 16 LSB, and a mean difference within
       0.4 LSB. The workload's float64 figures stay as they were.
     - ``python3 model/qrd_model.py truncation`` and ``accuracy`` on the
       workload
   * - A5
     - The Newton step is one array, sd 2^26 - mq sd^2 rounded at 17, with
       sd^2 from a table. There is no separate e or sd e, and splitting them
       costs a cycle that the boundary cell does not have.
     - serious
     - The array is truncated at c = 13 with its bound derived on the array
       itself (0.25 of an LSB of r).
     - reciprocal over all 2^15 mantissas in the model's self-test; the
       boundary cell unit bench
