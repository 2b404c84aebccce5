===========================================
qrd_engine: second route and post-route ECO
===========================================

This pass changed the engine's ports, clock root and edge, and added a
post-route repair stage (``flow/eco.tcl``, stage ``eco`` between ``route``
and ``finish``). It ran stage by stage on commit ``682139c`` with 8 threads
up to routing and 12 in the ECO.

Ports and clock
===============

The first sign-off found ``north_rd_data[3]`` carrying 270 fF against the
198.7 fF that the port's driver allows, because the placer had put the port
buffers next to the logic. After global placement every port buffer is now
moved beside its pin, and each input gets a ``diode_2`` beside the pin
(``flow/qrd_engine/port_cells.tcl``). The abstract lists those pins with
their diode area, so that the top's antenna repair counts them.

.. code-block:: text

   pins: clk on met2 at 292.330 1017.040, top edge
   port_cells: 241 port cells moved to their pins, 119 input diodes added

Half of the first tree's 3.70 ns latency was the port itself: the port's
driver charged 197 fF of trunk (1.15 ns, 1.5 ns slew) and the first buffer
took 0.70 ns more from that slew. The clock pin now sits in the middle of the
north edge, not at its east end, and a ``clkbuf_16`` 5 um inside the pin
drives the tree.

Edge keep-out
=============

A 1.5 um band inside the die edge is blocked on met1 to met4, with a 0.6 um
gap on each side of every pin (``flow/qrd_engine/edge_keepout.tcl``). The
first try made the band before global routing, which then read the whole
edge column of gcells as blocked for horizontal wires and failed:

.. code-block:: text

   met1             80571         53863           66.85%             6 /  0 / 388
   Total           366934        232552           63.38%             9 /  6 / 561
   [ERROR GRT-0116] Global routing finished with congestion.

The band is now made only for the detailed router, and global routing had no
overflow.

Post-route ECO
==============

The stage extracts each corner with the kit's OpenRCX rules for it (max at
ss, min at ff) and the documented contact resistances, reads the SDC again,
repairs slew, load, setup and hold, legalizes only new and resized cells,
and routes the changed nets again. On the first routed engine its slack
before repair equalled sign-off's exactly (-0.663 ns at ss, +0.007 ns hold
at ff), where the flow's single extraction had read -0.133 ns.

Reading a routed database back into the detailed router stopped on
``DRT-1010`` (a non-orthogonal wire) on nets whose paths hold a point with an
extension, which the router itself had written. The stage unroutes those
nets too (1,091 nets in all on this engine). The router then re-checked the
whole block (376,901 violations after its first pass of the ECO), so the
stage costs about as much as a full detailed route.

.. table:: qrd_engine, first and second pass

   ============================== ==================== ====================
   Figure                         First route          Second route
   ============================== ==================== ====================
   global route overflow          0                    0
   setup WNS at global route, ss  n/a                  +0.164 ns
   detailed route                 78.2 min             49.8 min
   setup WNS, ss, before ECO      -0.663 ns            -0.303 ns
   hold WNS, ss / ff, before ECO  +0.070 / +0.007 ns   +0.270 / +0.035 ns
   ============================== ==================== ====================

The ECO was stopped after its third pass, and the finish stage was run by
hand on the routed database without it. ``signoff run
signoff/qrd_engine.toml --record`` on that layout gave:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/ss_100C_1v60: 574 pins over; worst slot_s_q[16]$_DFF_P_/D 1.429 ns (at most 1),
         ANTENNA_897/DIODE 1.429 ns (at most 1)
   SIGNOFF OPEN qrd_engine (not signed off): 27 passed; open: electrical

.. table:: Sign-off of qrd_engine, first and second pass

   ================================ =========================== ===========================
   Figure                           First pass                  Second pass
   ================================ =========================== ===========================
   setup WNS func, ss / tt / ff     -0.663 / +2.935 / +3.501 ns +0.581 / +3.004 / +3.580 ns
   hold WNS func, ss / tt / ff      +0.070 / +0.023 / +0.007 ns +0.270 / +0.108 / +0.035 ns
   setup WNS shift, ss              +27.217 ns                  +28.461 ns
   clock latency, ss                3.70 ns                     2.62 ns at the port registers
   port skew, ss / tt / ff          0.79 ns at ss               0.170 / 0.085 / 0.052 ns
   clock slew, tt                   123 ps                      117 ps
   slew misses, ss                  700 (worst 2.08 ns)         574 (worst 1.43 ns)
   capacitance misses               4 (270 fF)                  0
   DRC, LVS, antenna                0, clean, 0                 0, clean, 0
   IR drop VDD / VSS                0.009% / 0.008%             0.009% / 0.010%
   power, workload at tt            60.08 mW                    59.75 mW
   cell area, utilization           360,468 um2, 63.0%          362,570 um2, 61.7%
   ================================ =========================== ===========================

Setup closed without the ECO. The worst path of this pass was not compared
with the first pass's path in detail. The remaining slew misses sit on nets that took
diodes in the detailed router's antenna repair, after the last repair of the
flow. They need the ECO's repair after the diodes, or diodes before the last
repair, and neither has run to the end. The engine's abstract and timing
views were not written from this layout, and the top was not rebuilt on it.
