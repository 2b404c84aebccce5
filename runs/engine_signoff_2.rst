============================================
qrd_engine: third sign-off run, SIGNOFF PASS
============================================

The engine's layout after the converging post-route ECO
(``runs/engine_eco_1.rst``) was finished, its abstract written one corner per
session, and ``signoff run signoff/qrd_engine.toml -j 6 --record`` run on it.
The flow files are those of commit ``84b4854``; the only change after it is
the removal of the pending row ``qrd_engine:electrical``. The database was
built stage by stage: the stages up to ``route`` were recorded as current
after edits to the ECO scripts, which cannot change them. ``make signoff``
from an empty build folder has not run on this commit.

The first run on this layout failed only because the pending row for the
slew misses no longer matched a miss ("nothing fails under the pending row
qrd_engine:electrical: remove the row"). The row was removed and the run
repeated:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  equiv        5 of 5 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  corners      12 of 12 items passed, 114 s
   PASS  electrical   13 of 13 items passed, 114 s
   PASS  slack        36 of 36 items passed, 115 s
   PASS  bench        14 of 14 items passed, 119 s
   PASS  crossings    2 of 2 items passed, 159 s
   PASS  routing      6 of 6 items passed, 173 s
   PASS  exceptions   3 of 3 items passed, 199 s
   PASS  constrained  19 of 19 items passed, 199 s
   PASS  clocks       10 of 10 items passed, 199 s
   PASS  sdc          20 of 20 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  rtl          5 of 5 items passed, 302 s
   PASS  lvs          9 of 9 items passed, 338 s
   PASS  gatesim      22 of 22 items passed, 354 s
   PASS  power        3 of 3 items passed, 366 s
   PASS  ir           2 of 2 items passed, 404 s
   PASS  mutants      2 of 2 items passed, 456 s
   PASS  drc          3 of 3 items passed, 574 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS qrd_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. table:: qrd_engine sign-off figures (this run)

   ===================================== =========================================
   Figure                                Value
   ===================================== =========================================
   setup WNS func, ss / tt / ff          +0.585 / +2.997 / +3.560 ns (TNS 0)
   hold WNS func, ss / tt / ff           +0.312 / +0.115 / +0.045 ns (TNS 0)
   setup WNS shift, ss / tt / ff         +28.465 / +30.877 / +31.440 ns
   hold WNS shift, ss / tt / ff          +0.312 / +0.115 / +0.045 ns
   mean clock arrival, ss / tt / ff      2.619 / 1.474 / 0.990 ns
   port skew, ss                         0.171 ns
   clock skew, ss                        0.547 ns
   worst clock slew, tt                  118 ps
   slew and capacitance misses           0 at every corner and mode
   IR drop                               0.010% (0.184 mV)
   DRC, LVS, antenna                     0 markers, clean, 0
   die                                   585.12 x 1017.28 um (595,231 um2)
   cell area, utilization                363,990 um2, 63.6% of the core
   placed cells                          44,058
   wire length                           1,659,853 um
   power, workload                       59.91 mW (11.51 mW clock)
   ===================================== =========================================

The mean clock arrival at each corner is the insertion delay that the top
balances against; the engine's timing views carry it.

.. figure:: engine_signoff_2.png
   :width: 300

   The signed-off engine, drawn by ``scripts/layout_picture.py`` from
   ``6_final.odb``.

Hand-off views
==============

``python3 flow/stage.py qrd_engine handoff`` wrote the engine's views from
this layout into ``build/handoff/qrd_engine/`` (GDS, LEF, Liberty at ss, tt
and ff from one session each, plain and power-aware netlists, SPEF, and the
``func`` and ``shift`` SDC). ``scripts/check_views.py`` loaded them; it
failed as a whole only because the top's views were not written yet:

.. code-block:: text

   check_views:   level         mode   corner         setup ns   hold ns
   check_views:   qrd_engine    func   ss_100C_1v60      1.013     0.309
   check_views:   qrd_engine    func   tt_025C_1v80      2.969     0.106
   check_views:   qrd_engine    func   ff_n40C_1v95      3.487     0.037
   check_views:   qrd_engine    shift  ss_100C_1v60     28.893     0.309
   check_views:   qrd_engine    shift  tt_025C_1v80     30.849     0.106
   check_views:   qrd_engine    shift  ff_n40C_1v95     31.367     0.037
   check_views: FAIL missing or empty view /work/main/build/handoff/grinnell_qrd/grinnell_qrd.pg.v

The views' setup slack at ss (+1.013 ns) is larger than sign-off's
(+0.585 ns), because the delivered SPEF is the flow's single extraction with
the platform's wire model, not the kit's per-corner rules. Their hold slack
at ff (+0.037 ns) is 8 ps below sign-off's.
