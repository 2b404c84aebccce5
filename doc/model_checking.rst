Model checking
==============

Two Murphi models check the job protocol and the bank pipeline of
grinnell-qrd against the rules of this specification. The context model
follows the jobs of one context from the snapshot stream to the weight
stream at the level of messages. The bank model runs the bank slots, the
crossbar and the SRAMs cycle by cycle. Both are checked exhaustively with
rumur, which translates a model into a C verifier.

Running the checks
------------------

You run every check with ``make model`` from the top of the repository. It
calls ``make -C model/murphi``, which translates each model, compiles the
verifier with ``gcc -O2 -mcx16`` and two threads, and runs it with a limit of
300 seconds. The command exits non-zero when rumur or gcc is missing or
fails, when the verifier reports an error, a deadlock or a liveness
violation, crashes, or runs out of time. Generated files and logs go to
``build/murphi``.

You can install rumur from the Debian package of the same name (version
2025.02.02-1 was used)::

   apt-get install rumur

Each model has rule switches that are set to this specification's rules. You
can run ``make -C model/murphi negative`` to set one switch at a time to a
wrong rule and expect the run to end in a named error, which shows that every
check can fail. The negative runs use one thread, so that the error they find
first is always the same, and they are not part of ``make model``.

Context model
-------------

The context model follows one context through the sample buffers, the
scheduler's context table, an engine and the readout. Contexts are
interchangeable, so the other contexts are lumped into traffic. That traffic
can take the engine's shadow set and slot, the readout and the weight buffer
at any time, can close a frame with a packet of its own, and keeps the
draining buffer from being read out while it has jobs there.

The environment sends snapshot, solve, configure (with and without the init
bit) and end-of-frame packets whenever ``s_axis_snap_tready`` is high. A
configure always changes k, because one that keeps it cannot show an order
error. Every transition of the design is a message with its handler:
dispatch into a shadow set, ``disp_taken`` returning the credit, the slot's
last read, the last write with ``done_valid``, solve start and release, and
the weight packet leaving. A handler asserts the state it expects.

The model contains these rules as written in the specification:

* the frame close on a repeated or earlier type;
* the closing packet held for the next frame;
* the ready rule from a close until the draining buffer is read out, as
  "grinnell-qrd interface" (Frames and ordering) gives it, except that the
  model takes no packet in that time where the design takes at most one more
  beat;
* the pending init of every context after reset;
* configure changing k in the table in job order;
* dispatch only with the credit of the shadow set;
* the slot taking its next job while the previous job's writes are in flight;
* busy from dispatch to ``done_valid`` and from solve start to the solve's
  last read.

.. table:: Context model checks

   =================================================== =========================================================================
   Check                                               Property
   =================================================== =========================================================================
   context in at most one engine or the readout        ownership, an invariant over every state
   job applied out of arrival order                    each job of the context is applied after every job that arrived before it
   update reads a factor other than the previous job's every update reads what the previous init or update wrote
   solve reads other than exactly the updates ...      a solve sees every update that arrived before it and none after
   update runs with a k other than its configure's     an update carries the k of the last configure before it
   dispatch into a full shadow set                     unexpected message at the engine
   disp_taken without a dispatch                       unexpected message at the scheduler
   done_valid for a context that is not busy           unexpected message at the scheduler
   solve release for a context that is not busy        unexpected message at the scheduler
   deadlock                                            rumur's check: some transition leaves every state
   frame close resolved (liveness)                     from every state a state with no closed frame can be reached
   context jobs finished (liveness)                    from every state all jobs of the context can be finished
   =================================================== =========================================================================

The reference fields that the checks use are counts kept with each job: how
many jobs of the context must be applied before it, and how many inits and
updates must complete before it may read the factor. They are counted from
arrival, so the checks compare the design's order against the order of the
stream and not against the model's own scheduler.

What the context model leaves out:

* cycle timing, including the four-cycle reaction to ``done_valid`` (the bank
  model covers it);
* beats, drop rules and tlast, because a packet arrives whole and a dropped
  packet is the same as no packet;
* sample values, because a job is identified by its counts only;
* a second engine, because one engine's shadow set, slot and writes in flight
  are the three places where jobs of one context can meet. A two-engine
  version with a simpler engine reached 11 million states in 174 seconds, and
  its liveness proof did not end within the limit;
* more than one slot per engine, the bank mapping and round-robin order
  (the scheduler chooses freely among jobs that can run, which includes
  round-robin);
* reset during operation, because the model starts right after reset.

Bank model
----------

The bank model runs the cycle timeline of the banks with two engines, two
banks and two contexts that share bank 0 (they stand for contexts 0 and 4).
A second run spreads the contexts over both banks. A context is a two-row
factor of five words (d0, R01, z0, d1, z1), and a solve reads z0, z1 and then
R01, never a d word.

The cycle offsets are the design's own. With two banks the rotation has a
period of two cycles, and 20 is a multiple of two as it is of four, so a
write still falls in the slot of its read. Engine e owns bank
(t + e) mod 2. The read path has the seven registers of the Read pipeline
table (Banks and crossbar), and writes use its first three. For a request in
cycle T the SRAM latches the address at the start of cycle T+3, on either
port.

In every cycle the scheduler can dispatch an init or an update of an idle
context into a free shadow set, or start a solve. It can do so at the earliest
reaction to the context's ``done_valid`` given under Decisions, and from the
cycle after a solve's last read. A job moves from the shadow set into a slot
when no slot of the engine holds a job of that bank, and issues one word per
valid slot. An init issues no reads but takes its slots all the same. Each
slot's write leaves at the read-to-write offset of the Cycle timeline, and
``done_valid`` is high in the cycle of the last write request. The readout
decides each read three cycles before the cycle it takes, which gives one cycle
to register the dropped ``slot_valid`` of the owning engine and two for its
lead. A solve may leave up to two idle cycles anywhere in its reads. The SRAM
starts undefined.

.. table:: Bank model checks

   ============================================ ============================================================================
   Check                                        Property
   ============================================ ============================================================================
   two reads on one bank port in one cycle      at most one read per bank port, and one per engine port
   two writes on one bank port in one cycle     at most one write per bank port, and one per engine port
   read and write of one address in one cycle   no read and write of one SRAM address at the same edge
   read missed the last completed job's write   read-after-write across ``done_valid``
   read of a word never written                 no read before the context's first init has landed
   request outside the engine's own slot        every read and write request of engine e in cycle t is to bank (t + e) mod 2
   read latency other than six cycles           engine and readout data arrive six cycles after the request
   busy context makes no progress               a claimed context makes progress within 40 cycles
   context in at most one engine or the readout ownership, an invariant over every state
   ============================================ ============================================================================

The data in the model are labels relative to their context: a word holds the
value of the context's last completed job, of the job in progress or of an
older job. At ``done_valid`` the labels of that context move on by one.
Because only the relation to the last completed job matters, this keeps the
state space finite without changing any check.

What the bank model leaves out:

* the scheduler's frames and job order (the context model covers them);
* dispatch beats: a job reaches the shadow set at once and can issue its first
  read in the next cycle, which is earlier than the design and so harder;
* the datapath, and the boundary-cell and internal-cell budgets;
* four engines, four banks, 44-word contexts and more than two slots per
  engine;
* back-substitution's real idle pattern, replaced by at most two idle cycles
  anywhere in a solve.

Results
-------

The runs below were made on the development machine while other jobs were
running, so times vary by about 20 percent.

.. table:: Model checking results

   =========== ========= =========== ========== =====================================
   Run         States    Rules fired Time (s)   Result
   =========== ========= =========== ========== =====================================
   context     3,756,288 17,735,584  101 to 122 no error, no deadlock, liveness holds
   bank        6,155,044 8,888,092   110 to 125 no error, no deadlock
   bank-spread 349,470   519,646     6 to 7     no error, no deadlock
   =========== ========= =========== ========== =====================================

``make model`` took 4 minutes 58 seconds in all, including translation and
compilation.

What the models found
---------------------

With the specification's rules neither model finds an error. Two rules need a
reading that the text does not give, and each of the other readings fails.

Init jobs and the shadow move. The specification lets a shadow job move into
a slot "when no slot of the engine is still issuing reads to that bank", and
init jobs "issue no reads". Read literally, a second job of the same bank
can move in while an init still uses the bank's slots. Then both want the
same slot, and 20 cycles later two writes leave on one port. The run
``bank-init`` shows it in two cycles after reset:

.. table:: Counterexample of the literal shadow move rule

   ===== ===========================================================
   Cycle Event
   ===== ===========================================================
   0     init of context 0 dispatched to engine 0, moves into slot 0
   1     init of context 4 dispatched to engine 0, moves into slot 1
         because slot 0 issues no reads
   2     both slots own the bank-0 slot of engine 0, and both writes
         would leave in cycle 22
   ===== ===========================================================

The model counts an init as holding its bank until its last slot. The
specification should read "no slot of the engine still has reads or init
slots to issue for that bank". Reset is the natural trigger, because the
scheduler then dispatches ten inits for each bank.

The readout's steal lead. The specification gives the readout "the next
cycle of bank b" and drops that cycle's ``slot_valid``. Because
``slot_valid`` applies two cycles after it is seen, the literal next cycle has
already been granted to its owner. The run ``bank-steal`` shows it:

.. table:: Counterexample of a steal of the next cycle

   ===== ===============================================================
   Cycle Event
   ===== ===============================================================
   0     inits of context 0 (engine 0) and context 4 (engine 1)
   33    update of context 4 dispatched to engine 1, reading bank 0
   34    solve of context 0 starts and picks cycle 35 for its first read
   35    the readout's read of z0 of context 0 and engine 1's read of
         context 4 are both requested for bank 0
   37    both reach bank 0's address register
   ===== ===============================================================

The model decides a steal in one cycle, drives the dropped ``slot_valid`` in
the next and reads two cycles after that, in the first cycle of bank b whose
``slot_valid`` has not been driven yet. The specification should say so.

Margins. Moving ``done_valid`` earlier than the last write shows how much
the completion rule has in hand. These runs start from initialized factors.
With ``done_valid`` seven cycles early the bank model still passes. Eight
cycles early, a solve reads z1 in the cycle its write reaches the SRAM, and
20 cycles early (at the last read) an update reads stale words. In the
design a solve reads z_7, the last word written, as its eighth word, so the
margin there should be larger still.

Decisions
---------

These points are not settled by the specification and were decided in the
models as follows.

* A configure with the init bit closes a frame as a configure does. The init
  bit never closes a frame by itself, because an init is only in a slot
  together with a configure.
* Because a packet of an earlier type closes the frame, the jobs of one
  context within a frame always arrive in type order. The words "whatever
  their arrival order within the frame" can never apply, so the models check
  plain arrival order per context.
* The close is decided at the last beat of the closing packet, because a
  dropped packet must not close a frame. A closing snapshot's five payload
  beats must then be held in ``qrd_ingest`` until the swap, since they cannot
  go into either buffer.
* A snapshot counts as dispatched for the read-out of the draining buffer
  when all seven beats have been read from the buffer, so the swap cannot
  overwrite a slot that is still being sent.
* An init holds its bank's slots for the shadow move rule, as described
  above.
* The readout steals the first cycle whose ``slot_valid`` has not been
  driven, as described above.
* A solve is released when its last read is on the readout's request
  register. The context can be claimed in the next cycle.
* The model's weight buffer holds the weights of one solve, where the design
  holds two, one in the output buffer and one in the accumulators. In the
  model a solve's last read waits while the buffer is full, so the context
  stays busy until then; in the design a third solve starts and waits before
  its first read.
* ``done_valid`` and ``disp_taken`` are handled in the cycle they arrive, so
  the context model treats each as one step with the engine transition that
  raises it.
* The earliest reaction to ``done_valid`` is a claim at the start of the
  fourth cycle after it, so an engine's first read can be in the fifth cycle
  and a readout read in the seventh.

Negative runs
-------------

Each negative run sets one switch to a wrong rule. Every run ends in the
error shown, and ``make -C model/murphi negative`` fails if one does not.

.. table:: Negative runs

   ================== ======================================================= ===================================================
   Run                Wrong rule                                              Error
   ================== ======================================================= ===================================================
   context-close      a packet of an earlier type does not close the frame    job applied out of arrival order
   context-swap       the buffers swap before the draining buffer is read out job applied out of arrival order
   context-reset      buffer jobs can run before the pending init             job applied out of arrival order
   context-configure  a configure sets k when it is accepted                  update runs with a k other than its configure's
   context-credit     dispatch ignores the credit                             dispatch into a full shadow set
   context-taken      ``disp_taken`` also pulses at ``done_valid``            disp_taken without a dispatch
   context-update     an update does not wait for ``done_valid``              context in at most one engine or the readout
   context-solve      a solve does not wait for ``done_valid``                solve reads other than exactly the updates ...
   context-done       ``done_valid`` at the last read, no solve packets       update reads a factor other than the previous job's
   context-done-twice ``done_valid`` at the last read and the last write      done_valid for a context that is not busy
   context-release    a solve releases its context when it starts             solve release for a context that is not busy
   context-deadlock   a completed init does not set ready                     deadlock
   context-liveness   the same, with rumur's deadlock check off               a liveness property violated
   bank-steal         the readout steals the literal next cycle               two reads on one bank port in one cycle
   bank-init          an init does not hold its bank                          two writes on one bank port in one cycle
   bank-slot          the engine applies ``slot_bank`` one cycle too soon     request outside the engine's own slot
   bank-offset        writes leave 19 cycles after their reads                request outside the engine's own slot
   bank-latency       the readout takes data without the return mux register  read latency other than six cycles
   bank-ready         an update or solve can run before the first init        read of a word never written
   bank-done          ``done_valid`` 20 cycles before the last write          read missed the last completed job's write
   bank-collision     ``done_valid`` 8 cycles before the last write           read and write of one address in one cycle
   bank-stall         an init never raises ``done_valid``                     busy context makes no progress
   bank-owner         a solve can start on a busy context                     context in at most one engine or the readout
   ================== ======================================================= ===================================================

Cases for the testbench
-----------------------

Each case below comes from one or more counterexamples and uses the design's
sizes: 40 contexts, with context c in bank c mod 4. Unless a case says
otherwise, you send packets as soon as ``s_axis_snap_tready`` allows, hold
``m_axis_wgt_tready`` high, end every frame with an end-of-frame packet, and
compare the weights with the reference model.

1. Reset init burst (bank-init, bank-ready, bank-stall, context-deadlock,
   context-liveness, context-done-twice). Release reset and send nothing for
   2000 cycles. Then send one frame of solves for contexts 0, 4, 8 and so on
   to 36. Expect ten weight packets in that order with every weight zero. Run
   it again with the same frame sent from the first cycle that tready is high
   after reset, so the solves wait behind the inits.

2. Solve beside an update of the same bank (bank-steal, bank-latency,
   bank-owner, bank-slot). After the reset inits, send frame 1 with a
   snapshot of context 4, frame 2 with a snapshot of context 0 and a solve of
   context 4, and frame 3 with a solve of context 0. The solve of context 4
   steals bank-0 cycles while the update of context 0 reads bank 0. Repeat
   with contexts 1 and 5, 2 and 6, and 3 and 7 for the other banks.

3. Solve right after done (bank-done, bank-collision, context-solve). For
   each of contexts 0 to 3, send eight frames of a snapshot and a solve of
   that context, with new samples in every frame and no gap between frames.
   Each weight packet must match the reference after exactly as many updates
   as frames sent.

4. Update right after a solve (context-release, context-update,
   context-done). Send frame 1 with a solve of context 0, frames 2 and 3 with
   a snapshot of context 0 each, and frame 4 with a solve of context 0. The
   first solve sees no update and the second sees both. The two updates can
   run in different engines.

5. Frame close by packet type (context-close). Without an end of frame, send
   snapshot A of context 0, a solve of context 0, snapshot B of context 0, a
   solve of context 0 and an end of frame. B closes the first frame, so the
   first solve sees A only and the second sees A and B. Then send snapshots C
   and D of context 1, a solve of context 1 and an end of frame. D closes the
   frame and the solve sees C and D. Check that from the last beat of each
   closing packet until the previous frame has been read out the ingest takes
   at most one more beat, and that no beat is lost.

6. Swap after read-out (context-swap). Send frame 1 with snapshots of all 40
   contexts, and frame 2 at once with a configure of context 0 to k = 5, a
   snapshot and a solve of context 0. After frame 2 closes, the ingest must
   take at most one more beat until every job of frame 1 has been dispatched. The solve sees the
   frame-1 update at k = 4 and the frame-2 update at k = 5.

7. Configure in job order (context-configure). Send frame 1 with a snapshot
   of context 0, and frame 2 at once with a configure of context 0 to k = 7, a
   snapshot and a solve of context 0. The configure is applied while the
   frame-1 update may still be in an engine, which must keep k = 4. Then send
   one frame with a configure of context 2 with the init bit and k = 6, a
   snapshot and a solve of context 2. The solve sees one update at k = 6 from
   a fresh init.

8. Jobs behind the reset inits (context-reset). From the first cycle that
   tready is high after reset, send one frame with a configure of context 5 to
   k = 6, a snapshot and a solve of context 5. The weights are those of a
   fresh init and one update at k = 6.

9. Credits under load (context-credit, context-taken). Send frame 1 with
   snapshots of contexts 0, 4, 8 and so on to 36, and frame 2 with solves of
   the same contexts. Every update passes through a bank-0 shadow set. Expect
   ten weight packets in start order.

10. Weight back-pressure (context-liveness). Hold ``m_axis_wgt_tready`` low
    and send two frames, each with solves of contexts 0 to 3. tready must fall
    and stay low. Raise ``m_axis_wgt_tready`` after 2000 cycles and expect all
    eight packets in start order with none lost.
