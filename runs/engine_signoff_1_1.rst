===========================================================
Release 1.1 flow: the engine's sign-off at plan E's outline
===========================================================

The engine of the build of ``32ed039`` (``make signoff NUM_CORES=11`` from
an empty build folder; ``runs/route_1_1.rst``, Engine: a full run). The
sign-off inside ``make signoff`` failed only its record check, since
``runs/signoff.csv`` held release 1.0.1's figures; ``signoff run -j 4
signoff/qrd_engine.toml --record`` then recorded this run's figures (and
passed every other check), a plain run passed with the record, and so did
``--release``. The plain run's verdict, with its figures from
``build/signoff/qrd_engine/report.json``:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   N/A   macros       the layout holds no macro
   PASS  structure    6 of 6 items passed, 16 s
   PASS  equiv        5 of 5 items passed, 41 s
   PASS  crossings    2 of 2 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  corners      12 of 12 items passed, 132 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        36 of 36 items passed, 132 s
   PASS  placement    4 of 4 items passed, 169 s
   PASS  constrained  19 of 19 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  clocks       10 of 10 items passed, 298 s
   PASS  sdc          20 of 20 items passed, 298 s
   PASS  routing      6 of 6 items passed, 321 s
   PASS  grid         7 of 7 items passed, 333 s
   PASS  power        3 of 3 items passed, 348 s
   PASS  bench        14 of 14 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  drc          3 of 3 items passed, 443 s
   PASS  rtl          5 of 5 items passed, 449 s
   PASS  ir           2 of 2 items passed, 452 s
   PASS  lvs          9 of 9 items passed, 512 s
   PASS  gatesim      22 of 22 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qrd_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

.. table:: Engine figures, release 1.0.1 and this run

   ================================ ================= =================
   Figure                           Release 1.0.1     This run
   ================================ ================= =================
   die size (um)                    ..                497.26 x 1,055.36
   die area (um2)                   595,231           524,788
   cells at synthesis               38,957            26,881
   placed cells                     ..                30,173
   cell area (um2)                  363,908           319,051
   setup, ss (ns)                   +0.550            +0.580
   hold, worst corner (ns)          +0.049            +0.053
   power, workload at tt (mW)       59.9              51.5
   IR drop                          0.010%            0.009%
   wire length (um)                 1,658,900         1,376,765
   clock slew (ps)                  ..                131.6
   port skew (ns)                   ..                0.148
   mutants caught, all / control    ..                100% / 90%
   ================================ ================= =================

Release 1.0.1's column is its row of ``runs/signoff.csv`` before this run
recorded over it (git history of that file at ``cf7775d``); ".." marks a
figure that the file does not hold.
