=========================================
qrd_engine: global-route layer capacities
=========================================

The engine routes on met1 to met4 only, at 63% utilization after the clock
tree. Three settings of the global router's per-layer adjustment were tried,
each chosen from what the one before showed. The placement and clock tree
were the same in all three (``engine_place_flat`` settings, committed flow).

The first setting (0.6, 0.45, 0.2 and 0.15 on met1 to met4) left met2 with
half its tracks and overflowed vertically:

.. code-block:: text

   met1       Horizontal     159934         56071          64.94%
   met2       Vertical       160162         85264          46.76%
   violation type: Vertical congestion      410
   violation type: Horizontal congestion     22

It did not converge in four rounds of 30 iterations and was stopped. With
0.25, 0.15, 0.15 and 0.10, global routing ended with no overflow (met2 at 82%
of its capacity, met4 at 69%) and a post-repair slack of +0.048 ns at the slow
corner. Detailed routing of that result was stopped after three iterations,
because it was not converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43017.
   [INFO DRT-0199]   Number of violations = 31085.
   [INFO DRT-0199]   Number of violations = 29485.
   Short                0  17660      5   5199      0    124    124
   Total wire length on LAYER met1 = 502686 um.
   Total wire length on LAYER met3 = 141033 um.

Most violations were shorts on met1, which carried 500 mm of wire against
141 mm on met3. The global router had put the horizontal load on met1, where
it crosses the cells' own pins. The third setting (0.6, 0.15, 0.15, 0.10) moved half the met1 load to met3
but then overflowed by 19 gcells and stopped (GRT-0116). The fourth setting,
met1 at 0.45, routed globally with no overflow (met1 68%, met2 84%, met3 31%,
met4 68% of capacity). Its first repair pass then stopped on a heap underflow
in the incremental routing of a clock net (GRT-0183), which went away once the
clock tree's non-default rules were taken off before global routing
(``flow/grt_hook.tcl``). Detailed routing of that result converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31261.
   [INFO DRT-0199]   Number of violations = 20050.
   [INFO DRT-0199]   Number of violations = 19709.
   [INFO DRT-0199]   Number of violations = 6269.
   [INFO DRT-0199]   Number of violations = 2274.
   [INFO DRT-0199]   Number of violations = 654.

.. table:: Global-route settings of the engine, met1 / met2 / met3 / met4

   ========================== ============ =================================
   Adjustments                Overflow     Outcome
   ========================== ============ =================================
   0.60 / 0.45 / 0.20 / 0.15  410 gcells   stopped, vertical overflow
   0.25 / 0.15 / 0.15 / 0.10  0            DRT at 29,485 after 3, stopped
   0.60 / 0.15 / 0.15 / 0.10  19 gcells    GRT-0116
   0.45 / 0.15 / 0.15 / 0.10  0            committed, DRT converged
   ========================== ============ =================================
