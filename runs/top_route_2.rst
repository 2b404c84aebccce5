==============================================================
grinnell_qrd: second pass on the engine's final views
==============================================================

This pass rebuilds the top from its floorplan on the engine's final abstract
and timing views (``runs/engine_signoff_2.rst``), with the top's own clock
trunk (``flow/grinnell_qrd/clock_tree.tcl``, ``runs/top_cts_2.rst``). It ran
stage by stage with 8 threads. A scratch copy of the flow, built on the
engine's views from before its ECO, went ahead of it through global routing.

Global routing: four failures and their causes
==============================================

.. table:: Global routing attempts

   ====================================== ========================= ==================================================
   Attempt                                Result                    Cause and fix
   ====================================== ========================= ==================================================
   scratch, stock blockages               131 overflow, stopped     logic crowded the channel east of ``u_engine3``;
                                                                    a soft blockage now covers it like the
                                                                    channels between the engines
   scratch, east channel blocked          0 overflow, then stopped  repair at -1.45 ns setup added buffers in the
                                          in repair (GRT-0232)      channels; the flow now lets global routing
                                                                    finish with overflow (``-allow_congestion``)
   final views, met2 adjustment 0.35      377 overflow              the channel between ``u_engine1`` and
                                                                    ``u_engine2`` ran into the engines' gcells;
                                                                    met2 keeps 0.25 for pin access now
   final views, met2 adjustment 0.25      0 overflow, then stopped  the flow's own antenna repair (five rounds, no
                                          after antenna repair      margin) put 3,030 diodes on 1,288 and 652
                                          (GRT-0232)                violations; the top now leaves antennas to the
                                                                    detailed router
   same, own hook at two rounds, 10%      same 3,030 diodes         the diodes come from the flow's repair, which
                                                                    runs before the hook; stopped by hand
   ====================================== ========================= ==================================================

A region adjustment for the channels alone would have been the narrower
fix for the met2 shortage, but in this OpenROAD it is broken: with any value
(0.0, 0.1, 0.2) the global router read met2 as 29.4 million tracks instead of
0.78 million, and reported 51,000 overflow:

.. code-block:: text

   met2       Vertical       776834      29367639          -3680.43%

``-allow_congestion`` does not stop the error in the incremental route
that follows antenna repair.

Setup and hold at global route
==============================

On the final views, with met2 at 0.25, the first global route had no
overflow. Repair at global route then read:

.. code-block:: text

   [INFO RSZ-0034] Found 1615 slew violations.
   [INFO RSZ-0038] Inserted 687 buffers in 482 nets.
   [INFO RSZ-0094] Found 57 endpoints with setup violations.
          0* | ... |   -0.854 |     -102.2 |      -17.8 |     57 | u_backsub.g_row\[6\].row_re\[34\]$_DFF_P_/D
       final | ... |   -0.062 |      -96.2 |       -0.1 |      1 | u_backsub.g_row\[6\].row_re\[34\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 49 hold buffers.

The first pass's stock tree needed 2.4 ns hold buffers on the shared start
of ``b_partial_re``; this tree needed 49 hold buffers in all. In the scratch
run the worst setup path was ``b_partial_im`` to ``g_row[3].row_im``, with
the launching branch (``u_b_gate``) 0.67 ns later than the capturing one at
global route: the trunk is aligned with placement parasitics, and the gated
branches drift apart once the wires are estimated from routes.

Clock tree at the end of the ``cts`` stage
==========================================

.. code-block:: text

   clock_tree: engine insertion delay 2.536 ns at the slow corner
   clock_tree: round 1, registers at 5.455 ns, latest group at 6.096 ns
   clock_tree: round 4, registers at 6.295 ns, latest group at 6.353 ns
   report: slow setup wns 0.201 tns 0.00 failing 0
   report: fast hold wns 0.041 tns 0.00 failing 0
