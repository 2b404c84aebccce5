=============================================================
grinnell_qrd: fourth pass, placement seeds and channel mouths
=============================================================

This pass builds the top again from its floorplan, on the engine's final
views, with the flow of commit ``926b749``. It was run stage by stage in a
build folder of its own, with 12 threads from the clock tree on (3 for the
floorplan and placement), and it did not reach sign-off. Every figure below
names the database it was read from.

Why the back-substitution unit was split
========================================

The third pass (``runs/top_route_3.rst``) left the back-substitution unit on
both sides of the engine band: its multiplier (``a_data``, ``digits``, part
of ``b_partial``) south, its adder tree and row registers north. Two more
region attempts were made before the cause was found:

.. table:: Region attempts of this pass (placement only)

   ========================================= ===========================================================
   Attempt                                   Result
   ========================================= ===========================================================
   inclusive region over the whole north     global placement diverged in its first run (GPL-0305, 2.3
   band, soft blockages held as keep-out     min); the placer counted the region as 10,723 blocked
   blocks                                    instances for every other cell
   inclusive region over the north band      converged, no unit register south, but every other cell was
   east of ``u_engine1``                     kept out of the box, ``u_bank1``'s logic too: setup -3.069 ns
                                             at ss after placement (83 endpoints, 29 in the unit)
   ========================================= ===========================================================

A count of the third pass's placement by register name showed the cause in
the crossbar, not in the unit: all 32 bits of ``u_xbar.readout_data`` were
south of the band. That register selects one word from the capture registers
of the four banks, two north and two south, and drives only the unit's
``a_data``, which drives its multiplier. The placer put it south, and
``a_data`` and the multiplier followed it.

The fix: placement seeds
========================

``flow/grinnell_qrd/seeds.tcl`` holds chosen registers in place while the
global placer runs, and ``flow/place_hook.tcl`` frees them after it, so that
repair and legalization treat them as any other cell:

- ``u_xbar.readout_data`` in the north band, east of the north SRAM row.
  The band crossing is then the path from the south banks' capture registers
  to it, a whole cycle with one multiplexer.
- The registers on each SRAM's read port (``dout1``) just outside the SRAM,
  beside those pins. The SRAM launches on the falling edge, so these
  registers have half a cycle. With the first seed alone, the sample buffer
  ``u_sb1``'s capture register went north to the scheduler, and its read path
  had +0.017 ns at global route; with the sample buffers seeded and the
  banks free, ``u_bank2``'s had +0.278 ns.

.. table:: Placement and global route, slow corner, three seed sets

   ============================ ============ ============ ============= ==============
   Figure                       third pass   readout      readout and   readout and
                                             register     sample        every read
                                                          buffers       port (kept)
   ============================ ============ ============ ============= ==============
   unit registers south         199          0            0             0
   nets across the band         218          146          111           94
   HPWL after legalization      2.53 m       2.03 m       2.15 m        2.14 m
   setup WNS after placement    +0.412 ns    +0.299 ns    +0.738 ns     +1.480 ns
   setup WNS at global route    +0.229 ns    +0.073 ns    +0.380 ns     +0.784 ns
   wire at global route         3.97 m       3.03 m       3.20 m        3.16 m
   worst read port, global      n/a          +0.017 ns    +0.278 ns     +3.567 ns
   route
   overflow                     0            0            0             0
   ============================ ============ ============ ============= ==============

.. figure:: top_grt_4.png
   :width: 600

   The fourth pass at global route, drawn by ``scripts/unit_picture.py``:
   the back-substitution unit (blue) whole in the north-east corner, the
   read capture registers (red blocks) beside the six SRAMs, the scheduler
   (green) and ingest (orange) in the west, and the clock tree in black.

The worst path at global route with every seed is a scan path
(``scan_in[13]`` into ``u_engine3``), which the flow times at the functional
period and sign-off in the shift mode.

.. table:: Worst setup slack through each SRAM's read port, global route of the kept seed set, ss (``scripts/clock_report.tcl``)

   ========== ============ ==========================================
   SRAM       Slack (ns)   Endpoint
   ========== ============ ==========================================
   u_bank0    +3.595       ``u_xbar.capture_data[31]``
   u_bank1    +3.953       ``u_xbar.capture_data[62]``
   u_bank2    +3.730       ``u_xbar.capture_data[91]``
   u_bank3    +3.567       ``u_xbar.capture_data[127]``
   u_sb0      +3.710       ``u_scheduler.capture_data0[2]``
   u_sb1      +3.621       ``u_scheduler.capture_data1[31]``
   ========== ============ ==========================================

These rest on the SRAM's typical model scaled to the corner, so they are
estimates, and they are from estimated wires, not from the routed top.

Clock slew on a branch net
==========================

``scripts/clock_report.tcl`` at global route showed a register clock slew of
397 ps at ss, where the worst leaf had 190 ps. The tree builder had left two
``b_partial`` registers on the branch nets of the ``u_backsub.u_b_gate``
tree, among its leaf buffers, where they saw the whole branch's wire (15
pins over 150 by 330 um). ``flow/grinnell_qrd/clock_tree.tcl`` now moves
every register on a branch net onto the nearest leaf of that net before it
aligns the branches. It moved those two, and the worst register clock slew at
global route is 190 ps at ss.

Detailed routing and the channel mouths
=======================================

The first detailed route of this pass cleared every violation in six
iterations (22,512 to 0, about 10 minutes on 12 threads). The flow's antenna
repair then put in 4,496 diodes on 993 nets, and the router needed 20 more
iterations and about 50 minutes to clear the shorts that followed. The
violation report of that stretch put them at two places:

.. table:: Detailed-route violations by place, 5th iteration after the first antenna repair

   ================================================= ============ ==========================
   Place (um)                                        Violations   What is there
   ================================================= ============ ==========================
   2000 to 2200, 1700 to 1800                        1,291        north mouth of the channel
                                                                  between ``u_engine2`` and
                                                                  ``u_engine3``
   200 to 320, 1700 to 1800                          728          north-west corner of
                                                                  ``u_engine0``
   elsewhere                                         under 100
   ================================================= ============ ==========================

Most were met1 (1,141) and met2 (700) shorts. The cells there are no denser
than elsewhere in the spine (31% and 38% of the area), so the crowding is in
the wires: the south banks' read data now goes north through that channel to
the readout register, and the wires turn along the spine at its mouth among
the cells' pins. The second antenna round (159 nets, 1,024 diodes) again
took 20 iterations. After the third (67 nets, 365 diodes) the router came to
one violation in 22 iterations and then held it for 20 more, and the run was
stopped there, after about three hours of detailed routing (05:34 to 08:40 on 12 threads), without a
routed database.

``flow/grinnell_qrd/macros.tcl`` now keeps cells out of each channel's two
mouths, 30 um into the spine and 30 um to each side (``QRD_CHANNEL_MOUTH``).
A scratch run of that change from the floorplan (3 threads) read setup
+0.911 ns at ss at global route, 3.04 m of wire and 0 overflow. Its detailed
route cleared the first pass in six iterations as before, and after the
first antenna repair (4,261 diodes) it fell to 258 violations in eight
iterations, where this pass still had 1,722.

.. table:: Detailed-route violations after the first antenna repair, by iteration

   =========== ======== ======= ======= ======= ======= ======= ======= =======
   Run         0        1       2       3       4       5       6       7
   =========== ======== ======= ======= ======= ======= ======= ======= =======
   this pass   25,876   6,788   6,192   3,262   2,224   1,955   1,861   1,722
   mouths kept 24,036   6,014   5,294   1,935   995     690     376     258
   =========== ======== ======= ======= ======= ======= ======= ======= =======

The run with the mouths kept free (3 threads) cleared the violations after
the first antenna repair in 14 iterations (this pass needed 20) and after
the second (158 nets, 1,003 diodes) in 27, and finished its third round
with 0 violations and 31 antenna nets left. The route stage took 95.2
minutes on 3 threads. ``flow/eco_extract.tcl`` on its ``5_3_fillcell.odb``
(the kit's extraction rules, 12 threads):

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS    0.660 TNS     0.000  hold WNS    0.344 TNS     0.000 ns
   eco: 5_3_fillcell fast  setup WNS    3.915 TNS     0.000  hold WNS    0.021 TNS     0.000 ns
   eco: 5_3_fillcell 78 slew and 0 capacitance misses
   eco: 5_3_fillcell 31 antenna nets

.. table:: The routed top before its ECO, own extraction

   =========================== ==================== ======================
   Figure                      third pass           mouths kept (91f4605)
   =========================== ==================== ======================
   setup WNS / TNS, ss         -0.874 / -7.117 ns   +0.660 / 0 ns
   hold WNS, ss / ff           +0.172 / -0.050 ns   +0.344 / +0.021 ns
   slew misses                 153                  78 (worst 1.27 ns, on
                                                    about eight nets with
                                                    their diodes)
   antenna nets                47                   31
   =========================== ==================== ======================

The slew and antenna misses are the ECO's to repair. An ECO stage was
started on this database (14 threads). Its first round buffered the macro
pins among the antenna nets, added 28 cells and rerouted 55 nets, and it was
stopped with the session in the detailed route after its antenna repair, so
no ECO result, finish or sign-off exists for this pass.

What is open
============

- The ECO, finish and sign-off of the top routed with the channel mouths
  kept free.
- The antenna rounds cost most of the route. Each repairs the nets that the
  last route left over, and the router then clears the shorts around the new
  diodes from scratch.
- ``make signoff`` from an empty build folder.
