============================
grinnell-qrd interface
============================

grinnell-qrd has one clock, ``clk``, whose frequency is given in
"grinnell-qrd design specification", and one asynchronous reset, ``rst_n``.
Every other port is synchronous to the rising edge of ``clk``. The block has
no software-visible registers. Configuration arrives in-band as
packets on the snapshot stream.

Top-level ports
===============

.. table:: grinnell_qrd ports

   ============================ ===== ====== ===============================================
   Port                         Dir   Width  Description
   ============================ ===== ====== ===============================================
   ``clk``                      in    1      clock
   ``rst_n``                    in    1      reset, active low, asynchronous assertion
   ``s_axis_snap_tdata``        in    64     snapshot stream data
   ``s_axis_snap_tvalid``       in    1      snapshot stream valid
   ``s_axis_snap_tlast``        in    1      last beat of a packet
   ``s_axis_snap_tready``       out   1      snapshot stream ready
   ``m_axis_wgt_tdata``         out   32     weight, I in bits 15:0, Q in bits 31:16
   ``m_axis_wgt_tuser``         out   9      bits 5:0 context, bits 8:6 weight index
   ``m_axis_wgt_tvalid``        out   1      weight valid
   ``m_axis_wgt_tlast``         out   1      high on weight 7
   ``m_axis_wgt_tready``        in    1      combiner ready
   ``scan_en``                  in    1      scan shift enable
   ``test_mode``                in    1      bypasses the reset synchronizer
   ``scan_in``                  in    20     scan chain inputs
   ``scan_out``                 out   20     scan chain outputs
   ============================ ===== ====== ===============================================

A transfer takes place in a cycle where valid and ready are both high.
``s_axis_snap_tready`` and ``m_axis_wgt_tvalid`` are low while reset is
asserted and in the three cycles after ``rst_n`` rises: two for the
synchronizer and one for the registered ready and valid. A transfer offered in
the next cycle is accepted at the fourth rising edge after the release.

You must hold ``scan_en`` and ``test_mode`` low in functional operation.
The scan chains are assigned as follows.

.. table:: Scan chains

   ============ ============
   Chains       Run through
   ============ ============
   4e to 4e + 3 engine e
   16 to 19     top level
   ============ ============

Snapshot stream
===============

A packet is one header beat, followed by five payload beats for a snapshot.
A beat whose bits 63:56 are not zero is a header. Payload beats have bits
63:56 at zero.

.. table:: Header beat

   ========= ===================================================================
   Bits      Field
   ========= ===================================================================
   63:56     packet code: 0x01 snapshot, 0x02 configure, 0x03 solve, 0x04 end of frame
   16        configure: init (1 resets the context's factor before the new k applies)
   10:8      configure: k, 4 to 7 (lambda = 1 - 2^-k)
   5:0       context, 0 to 39 (ignored for end of frame)
   others    ignored
   ========= ===================================================================

.. table:: Snapshot payload beat p (p = 0 to 4)

   ========= ===================================================================
   Bits      Field
   ========= ===================================================================
   63:56     zero
   55:32     sample 2p + 1: Q in bits 55:44, I in bits 43:32
   31:24     ignored
   23:0      sample 2p: Q in bits 23:12, I in bits 11:0
   ========= ===================================================================

Samples are 12-bit two's complement, value n / 2^11. Samples 0 to 7 are the
antennas and sample 8 is the reference. Sample 9 is ignored.

Drop rules
----------

A dropped packet has no effect at all. It neither closes a frame nor changes a
slot. A packet is dropped whole when:

* its code is not one of the four above;
* its context is above 39 (snapshot, configure, solve);
* a configure carries k outside 4 to 7;
* a configure, solve or end of frame has no ``tlast`` on its header;
* a snapshot has ``tlast`` before its fifth payload beat, or none on it;
* a header arrives before a snapshot's fifth payload beat. The new header
  starts a new packet.

Beats with bits 63:56 at zero that do not belong to a snapshot in progress are
discarded, so after a reset, a drop or a truncated packet the ingest waits for
the next header.

Frames and ordering
-------------------

A context's slot in the filling buffer takes at most one each of init,
configure, snapshot and solve in a frame. Within a context they are applied
init, configure, snapshot, solve, whatever their arrival order within the
frame. A packet that repeats a type already in its context's slot, or comes
earlier in that order than a type already there, closes the frame and goes into
the next one. An end of frame closes the frame. An empty frame (no job in any
slot) is closed all the same and costs one buffer swap.

From a frame close until the other buffer has been read out completely, the
ingest takes at most one more beat, which waits in its input queue, and
``s_axis_snap_tready`` is low otherwise. Packets of different contexts carry
no ordering between them.

Weight stream
=============

A solve produces one packet of eight beats, weights w_0 to w_7 in order.
``m_axis_wgt_tuser`` carries the context in bits 5:0 and the weight index in
bits 8:6 on every beat, and ``m_axis_wgt_tlast`` is high on w_7. A packet can
be cut short only by reset. When your receiver sees weight index 0, it must
drop any packet it has not finished and start a new one. The data and tuser
are held while tvalid is high and tready is low.

The weights minimize the weighted error of x_8 - sum of w_j x_j, so a combiner
forms sum of w_j x_j without conjugation.

Solves leave in the order they are started. You can rely on a solve of a
context seeing every update of that context that arrived before it, and none
that arrived after it.

Solves of different frames start in frame order, because the buffers swap only
once every solve of the draining frame has started. Within a frame, a solve
can start when the earlier jobs of its context have finished, and the
scheduler starts the solves that can start in round-robin order of context
number, beginning after the context of the last solve started (or at the
lowest context after reset). The order within a frame therefore depends on
when the updates finish, and you must match weight packets to contexts by
``tuser``. If every context with a solve in a frame is idle when that frame
starts to drain (no job of it in an engine or the readout) and has no other job
in that frame, the frame's solves start in that round-robin order. A solve can
start while the one before it still issues its reads, so the contexts of the
last two solves started can still be busy when the next frame starts to drain.

Where requests meet
===================

The slot rotation, the readout steals and the completion rule behind these
outcomes are described in "grinnell-qrd design specification" (Engine and
Banks and crossbar).

.. table:: Outcome of concurrent requests

   ======================================== ========================================================================================
   Requests                                 Outcome
   ======================================== ========================================================================================
   two engines on one bank port             cannot happen, because the bank slots rotate among the engines
   readout and engine on one bank read port the readout wins, and the engine's slot_valid is low for that cycle
   read and write of one SRAM address       cannot happen, because a context is in one engine or the readout at a time
   two jobs of one context                  run one at a time, in job order
   update of a context after a solve        starts after the solve's last read is issued
   solve of a context after an update       starts after the update's done_valid
   jobs of different contexts               updates in any order, solves as in Weight stream
   frame close and buffer swap              close first, then the swap once the draining buffer is read out
   snapshot for a context in a closed frame goes to the next frame and waits for the swap
   two dispatches to one shadow set         cannot happen, because there is one credit per engine and bank
   output back-pressure and new solves      the weights of two solves wait, and a third solve starts and waits before its first read
   ======================================== ========================================================================================

Engine partition ports
======================

Every engine port is registered next to its pin inside the partition, so one
timing budget holds in all four positions.

.. table:: qrd_engine ports

   ======================= ===== ====== ===========================================================
   Port                    Dir   Width  Description
   ======================= ===== ====== ===========================================================
   ``clk``                 in    1      clock
   ``rst_n``               in    1      synchronized reset, active low
   ``scan_en``             in    1      scan shift enable
   ``test_mode``           in    1      test mode
   ``scan_in``             in    4      scan chain inputs
   ``scan_out``            out   4      scan chain outputs
   ``disp_valid``          in    1      dispatch beat valid
   ``disp_beat``           in    3      beat number, 0 to 6
   ``disp_data``           in    32     word ``disp_beat`` of the sample slot
   ``disp_context``        in    6      context
   ``disp_init``           in    1      1 for an init job, 0 for an update
   ``disp_k``              in    2      k - 4
   ``disp_taken``          out   1      one-cycle pulse: a shadow job moved into a slot
   ``disp_taken_bank``     out   2      bank of that shadow set
   ``done_valid``          out   1      one-cycle pulse: a job's last write request
   ``done_context``        out   6      context of that job
   ``slot_bank``           in    2      bank owned two cycles later
   ``slot_valid``          in    1      that slot may be used
   ``north_rd_valid``      out   1      read request to bank 0 or 1
   ``north_rd_bank``       out   1      0 for bank 0, 1 for bank 1
   ``north_rd_addr``       out   9      read address
   ``north_wr_valid``      out   1      write request to bank 0 or 1
   ``north_wr_bank``       out   1      0 for bank 0, 1 for bank 1
   ``north_wr_addr``       out   9      write address
   ``north_wr_data``       out   32     write data
   ``north_rd_data``       in    32     read data
   ``south_*``             --     --    the same for banks 2 (bank bit 0) and 3 (bank bit 1)
   ======================= ===== ====== ===========================================================

The seven beats of a dispatch come in consecutive cycles, beat 0 first, with
``disp_context``, ``disp_init`` and ``disp_k`` equal on all of them. Beat w
carries word w of the context's sample slot. Read data arrive with the latency
of the read pipeline in "grinnell-qrd design specification" (Banks and
crossbar).
