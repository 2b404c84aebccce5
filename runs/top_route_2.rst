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

Clock tree and timing at global route
=====================================

The fifth attempt (antennas left to the detailed router) routed globally with
no overflow. The stage's report and ``scripts/clock_report.tcl`` on
``5_1_grt.odb``, with global-route parasitics, read:

.. code-block:: text

   report: slow setup wns 0.210 tns 0.00 failing 0
   report: fast hold wns 0.033 tns 0.00 failing 0
   clock: slow   SRAM clock pins       12 pins  min  5.954  mean  6.037  max  6.147  skew  0.192 ns  slew    86 ps  0 over 1 ns
   clock: slow   engine clock pins      4 pins  min  3.842  mean  3.926  max  4.023  skew  0.181 ns  slew    58 ps  0 over 1 ns
   clock: slow   top registers       4070 pins  min  6.049  mean  6.294  max  6.683  skew  0.634 ns  slew   266 ps  0 over 1 ns
   clock: fast   top registers       4070 pins  min  2.377  mean  2.482  max  2.682  skew  0.305 ns  slew   142 ps  0 over 1 ns
   clock: slow   port skew  0.258 ns over 157 port registers (u_backsub.m_axis_wgt_tdata[2]$_DFF_P_), mean  6.294 ns
   clock: fast   port skew  0.098 ns over 157 port registers (u_xbar.bank_rd_addr[10]$_DFF_P_), mean  2.482 ns

.. table:: Top clock, first pass at sign-off against this pass at global route

   ======================================= ======================== ==========================
   Figure                                  First pass, sign-off     This pass, global route
   ======================================= ======================== ==========================
   mean register latency, ss               7.27 ns                  6.29 ns
   port skew, ss                           0.925 ns                 0.258 ns
   SRAM clock pins, ss                     6.2 to 11.2 ns           5.95 to 6.15 ns
   worst SRAM clock pin slew, ss           3.12 ns                  86 ps
   SRAM pin against its registers, ss                               0.08 to 0.27 ns early
   engine registers against the mean, ss                            +0.09 to +0.27 ns
   worst register clock slew, ss / ff                               266 / 142 ps
   ======================================= ======================== ==========================

The first column is from ``runs/top_signoff_1.rst`` and ``runs/top_cts_1.rst``;
the second carries estimated wires, not extracted ones. The clock slew limit
of 150 ps is stated at tt, which this report does not load; at ff it is met
and at ss it is not, so tt is still to be measured at sign-off.

Detailed routing
================

The detailed router took the top to 0 violations in 12.6 min (758 s), against
53 min for the first pass, and the wire length came to 3.34 m. Its antenna
repair then took over, since global routing no longer adds diodes:

.. code-block:: text

   Took 758 seconds: detailed_route ... -droute_end_iter 64
   [INFO GRT-0012] Found 1153 antenna violations.
   [INFO GRT-0015] Inserted 4798 diodes.
   [INFO ANT-0002] Found 208 net violations.
   [INFO GRT-0015] Inserted 1236 diodes.
   [INFO ANT-0002] Found 60 net violations.
   [INFO GRT-0015] Inserted 398 diodes.

Each round routes the block again to 0 violations in 10 to 15 minutes. The
diodes load long nets after the last repair, so the slew repair falls to the
post-route ECO stage, as on the engine.

After five rounds the detailed router left 0 violations and 18 antenna nets,
among them long top nets into the engines' ``north_rd_data`` and
``south_rd_data`` pins (for example ``net12752`` into
``u_engine0/south_rd_data[18]``), whose diode inside the engine (0.43 um2)
does not cover the top's wire. The route stage took 96.3 min in all.

Timing of the routed top before its ECO
=======================================

``flow/eco_extract.tcl`` was run by hand on ``5_3_fillcell.odb`` (the kit's
extraction rules for each corner, the flow's mode of the SDC, which leaves
``scan_en`` and ``test_mode`` free). The ECO stage, finish and sign-off did
not run before this stop.

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS   -0.654 TNS   -11.605  hold WNS   -0.070 TNS    -0.207 ns
   eco: 5_3_fillcell fast  setup WNS    3.281 TNS     0.000  hold WNS   -0.042 TNS    -0.236 ns
   eco: 5_3_fillcell 127 slew and 0 capacitance misses

.. table:: Top, first pass at sign-off against this pass before its ECO

   ============================ ============================ ==========================
   Figure                       First pass, sign-off          This pass, own extraction
   ============================ ============================ ==========================
   setup WNS, ss                -0.579 ns                     -0.654 ns
   hold WNS, ss / ff            -0.488 / -0.331 ns            -0.070 / -0.042 ns
   slew misses, ss              1,617                         127
   router violations            DRC 3 markers at sign-off     0 after routing
   antenna nets                 3                             18
   ============================ ============================ ==========================

The setup path has not been read yet. Next: run the ECO stage on this
layout, read the setup path, buffer the long nets into the engines' read-data
pins near the pins, then finish and sign off.
