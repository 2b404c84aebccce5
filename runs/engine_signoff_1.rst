==============================
qrd_engine: first sign-off run
==============================

The first full ``signoff run signoff/qrd_engine.toml`` ran on the routed
engine of commit ``132d176`` (flow stages of ``runs/engine_route_1.rst``). It
took about 10 minutes with 8 jobs. Every check on the layout passed except
timing and the electrical limits:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/ss_100C_1v60: -0.66346 ns (at least 0), op[6][20]$_DFF_P_/Q to
         u_internal.rotation_imag_q[17]$_DFF_P_/D; 2 of 10667 endpoints miss, by 1.096 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/ss_100C_1v60: 700 pins over; worst ANTENNA_263/DIODE 2.083 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 4 pins over; worst north_rd_data[3] 270.3 fF (at most 198.7)

A third miss, ``rtl``, came from the design description, which called the
engine's reset synchronous although its registers reset asynchronously from
the engine's own reset stage. The description now says ``"sync": false``,
and a rerun of ``rtl``, ``crossings`` and ``constrained`` passed. The other
failures of the run were pending rows that no longer had anything under them.

.. table:: Sign-off figures of qrd_engine

   ================================ ===================================
   Figure                           Value
   ================================ ===================================
   die                              585.12 x 1017.28 um, 595,231 um2
   core                             580.52 x 1011.84 um
   placed cells, utilization        43,382, 63.0%
   setup WNS func, ss / tt / ff     -0.663 / +2.935 / +3.501 ns
   hold WNS func, ss / tt / ff      +0.070 / +0.023 / +0.007 ns
   setup WNS shift, ss              +27.217 ns
   clock latency, skew, slew        3.70 ns, 0.79 ns, 123 ps (ss, ss, tt)
   power, workload at tt            60.08 mW
   IR drop, VDD / VSS               0.009% / 0.008%
   DRC, LVS, antenna                0, clean, 0
   mutants caught, all / control    96.7% / 90%
   coverage, lines / branches       100% / 97.6%
   ================================ ===================================

Both misses come from the last repair being made before the antenna diodes
and the extracted wires: the worst setup path runs through size-1 cells
(``o22ai_1``, ``xor2_1``) that drive 20 to 30 fF of routed wire with
1.1 ns slews, and the slew misses sit on nets that took diodes. The engine's
clock port also drives its trunk directly (1.5 ns slew at the port). The fix
is a post-route repair stage on the routed database with the sign-off
parasitics, and a clock buffer at the port as at the top. Neither has run.
The IR figure rests on supplies fed at every met4 pin, as the partition is,
so the drop inside the top's grid is counted at the top.
