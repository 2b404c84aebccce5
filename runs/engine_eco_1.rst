=====================================
qrd_engine: post-route ECO converges
=====================================

This record covers the ``eco`` stage on the engine's second routed layout
(``runs/engine_route_2.rst``). The stage was changed and run on commit
``b722f68``, from the routed database ``5_3_fillcell.odb``, with 8 threads.

Cause
=====

The first version of the stage did not converge. Its detailed route started
from 376,901 violations and was stopped at 372,495 after pass 3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 376901.
   Short                0      0  42749      1 173042  26917      3  25146

Four scratch sessions on the same routed database, each running one pass of
the detailed router, found the cause:

.. table:: Detailed route on the unchanged routed engine

   ===================================================== ================================
   Session                                               Result of pass 0
   ===================================================== ================================
   read, route                                           0 violations
   read, unroute 296 nets, route                         53 violations at 30% (sane)
   read, incremental global route, unroute 296, route    53 violations at 30% (sane)
   read, extract parasitics, route                       stopped on DRT-1010 (9 nets)
   ===================================================== ================================

Extraction reorders the wires of the database that it runs on. The router
then reads some of them as non-orthogonal (``DRT-1010``), and, with those
nets unrouted as the old stage did, the rest as shorts.

Fix
===

- ``flow/eco_extract.tcl`` extracts each corner in a session of its own and
  writes only the parasitics and a count of misses (setup, hold, slew and
  load at each corner).
- ``flow/eco.tcl`` reads those parasitics into a fresh session, repairs,
  legalizes only new and resized cells, and routes the changed nets. It no
  longer unroutes nets with extension points.
- ``flow/stage.py`` runs rounds of extract and repair until nothing misses,
  at most three.
- ``flow/eco_timing.tcl`` sets up the timing for both. It gives the
  ``scan_en`` paths three functional periods, because no mode runs them at
  12.12 ns (sign-off times them in the shift mode at 40 ns). It also keeps the
  port nets and the cells on them untouched.

The first converging try repaired ``scan_en`` at 12.12 ns. In round 1 the
flow-mode slack fell from -0.303 to -0.500 ns. In round 2 it fell to -0.711 ns
(TNS -891 ns), all on ``scan_en`` to clock-gate ``SCE`` paths. Repair had
cloned the port buffer of ``scan_en`` onto the port net: 6 loads and 164 fF
where the top expects one. In the sign-off ``func`` mode the same database
had +2.896 ns. That try was stopped and the stage was changed as above.

Result
======

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS    0.581 TNS     0.000  hold WNS    0.270 TNS     0.000 ns
   eco: 5_3_fillcell 574 slew and 0 capacitance misses
   eco: 794 nets rerouted, 39 cells added
   eco: 5_4_eco 11 slew and 1 capacitance misses
   eco: 80 nets rerouted, 4 cells added
   eco: 5_4_eco 3 slew and 0 capacitance misses
   eco: 18 nets rerouted, 0 cells added
   eco: 5_4_eco slow  setup WNS    0.585 TNS     0.000  hold WNS    0.306 TNS     0.000 ns
   eco: 5_4_eco fast  setup WNS    3.247 TNS     0.000  hold WNS    0.050 TNS     0.000 ns
   eco: 5_4_eco 0 slew and 0 capacitance misses

.. table:: Engine before and after the ECO stage (own extraction, flow mode)

   ============================== ================== =============================
   Figure                         Before             After
   ============================== ================== =============================
   setup WNS, ss                  +0.581 ns          +0.585 ns
   hold WNS, ss / ff              +0.270 / +0.035 ns +0.306 / +0.050 ns
   slew misses                    574                0
   capacitance misses             0                  0
   repair rounds                                     3
   cells added                                       43
   nets routed again                                 794, 80, 18
   router violations after pass 0                    8,146, 689, 104; 0 at the end
   stage time                                        53.7 min
   ============================== ================== =============================

The setup slack before repair, +0.581 ns, is the figure that sign-off gave
for this layout, so the stage's own extraction still agrees with sign-off's.
Each round's new nets are only known to the resizer as ideal wires, which is
why a buffer inserted in round 1 (``load_slew5451``) drove 130 fF at 2.4 ns of
slew once routed, and round 2 resized it. The rounds stop on a count of zero.
