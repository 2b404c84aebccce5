==========================================
grinnell-qrd: release 1.0.1 run
==========================================

Release 1.0.1 is to be commit ``cf7775d``. It changes the hand-off views,
their checks, a test and a picture from release 1.0 (``c0bb84a``), and no
RTL, constraint, flow stage or view that the top's sign-off reads. This
record gives what its release run has shown so far. The run is not complete:
see "State of the run" at the end.

The run
=======

``make signoff NUM_CORES=11`` was started at 14:24:58 UTC on 2026-12-26 in a
fresh clone of ``cf7775d``, with its ``build`` folder linked to a new, empty
folder and nothing else running on the machine. ``make check-views`` was
chained to run after it. The engine's ``--release`` run and a look at the
engine's views ran beside the top's build, with 4 and 2 threads, as in
release 1.0.

The stages ran slower than in release 1.0 on this machine, between 1.2 and
2.6 times as long and 1.7 times in sum (146.8 against 85.2 minutes for the
engine, 192.3 against 117.5 for the top's stages), with the same commands,
settings and thread count:

.. table:: Stage times, release 1.0.1 run against release 1.0 (minutes)

   =========== ==================== ====================
   Stage       qrd_engine 1.0.1/1.0 grinnell_qrd 1.0.1/1.0
   =========== ==================== ====================
   synth       1.7 / 0.9            0.8 / 0.4
   floorplan   1.1 / 0.8            1.5 / 0.7
   gpl         8.6 / 6.1            22.9 / 15.0
   place       3.5 / 2.1            2.8 / 2.3
   cts         2.1 / 1.5            2.1 / 1.7
   grt         10.9 / 4.2           8.1 / 4.5
   route       72.9 / 44.7          108.2 / 66.1
   eco         41.4 / 22.2          41.7 / 24.0
   finish      3.1 / 1.9            4.2 / 2.8
   abstract    1.5 / 0.8            --
   =========== ==================== ====================

qrd_engine
==========

The engine's ECO started again from 574 slew misses, cleared them with 45
cells and 811 rerouted nets, and ended with release 1.0's slack:

.. code-block:: text

   eco: 811 nets rerouted, 45 cells added
   eco: 5_4_eco slow  setup WNS    0.550 TNS     0.000  hold WNS    0.310 TNS     0.000 ns
   eco: 5_4_eco fast  setup WNS    3.249 TNS     0.000  hold WNS    0.049 TNS     0.000 ns
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 0 antenna nets

The engine's sign-off in ``make signoff`` (``signoff run -j 4
signoff/qrd_engine.toml``) gave ``SIGNOFF PASS qrd_engine: 29 passed``, with
``record`` passed. ``signoff run -j 4 signoff/qrd_engine.toml --release`` on
the same build then gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  equiv        5 of 5 items passed, 98 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  corners      12 of 12 items passed, 277 s
   PASS  slack        36 of 36 items passed, 277 s
   PASS  crossings    2 of 2 items passed, 300 s
   PASS  exceptions   3 of 3 items passed, 536 s
   PASS  constrained  19 of 19 items passed, 536 s
   PASS  clocks       10 of 10 items passed, 536 s
   PASS  sdc          20 of 20 items passed, 536 s
   PASS  lvs          9 of 9 items passed, 564 s
   PASS  routing      6 of 6 items passed, 605 s
   PASS  bench        14 of 14 items passed, 798 s
   PASS  coverage     3 of 3 items passed, 842 s
   PASS  power        3 of 3 items passed, 897 s
   PASS  rtl          5 of 5 items passed, 923 s
   PASS  drc          3 of 3 items passed, 959 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  gatesim      22 of 22 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1090 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qrd_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Its report marks the run as a release run (``"release": true``) with no check
left unrun. The ``record`` check compared all 19 recorded figures with
``runs/signoff.csv`` and found them equal. The report's figures against
release 1.0's engine record (``runs/release_1.rst``), to the last digit that
the record prints:

.. table:: qrd_engine, release 1.0.1 run against release 1.0

   ===================================== =============================== ===============================
   Figure                                Release 1.0.1 run               Release 1.0
   ===================================== =============================== ===============================
   setup WNS func, ss / tt / ff          +0.550 / +2.997 / +3.562 ns     +0.550 / +2.997 / +3.562 ns
   hold WNS func, ss / tt / ff           +0.318 / +0.121 / +0.049 ns     +0.318 / +0.121 / +0.049 ns
   setup WNS shift, ss / tt / ff         +28.430 / +30.877 / +31.442 ns  +28.430 / +30.877 / +31.442 ns
   hold WNS shift, ss / tt / ff          +0.318 / +0.121 / +0.049 ns     +0.318 / +0.121 / +0.049 ns
   mean clock arrival, ss / tt / ff      2.618 / 1.473 / 0.989 ns        2.618 / 1.473 / 0.989 ns
   port skew / clock skew, ss            0.171 / 0.547 ns                0.171 / 0.547 ns
   worst clock slew, tt                  120 ps                          120 ps
   IR drop, VSS                          0.0102% (0.184 mV)              0.0102% (0.184 mV)
   die, cell area                        595,231 / 363,908 um2           595,231 / 363,908 um2
   placed cells, wire length             44,053 / 1,658,897 um           44,053 / 1,658,897 um
   power, workload at tt                 59.88 mW (11.50 mW clock)       59.88 mW (11.50 mW clock)
   coverage, lines / branches            100% / 98.8%                    100% / 98.8%
   mutants caught, all / control         100% / 90%                      100% / 90%
   ===================================== =============================== ===============================

Engine views
============

The engine's hand-off stage in ``make signoff`` wrote its 15 views. Beside
the top's route, ``python3 flow/stage.py qrd_engine latency`` and
``scripts/check_views.py --levels qrd_engine`` on them passed, as they did on
the engine rebuilt on ``6db98be`` (``runs/views_1.rst``):

.. code-block:: text

   check_views:   level         mode   corner            setup  sign-off      hold  sign-off   bound
   check_views:   qrd_engine    func   ss_100C_1v60      0.550     0.550     0.316     0.318   0.242
   check_views:   qrd_engine    func   tt_025C_1v80      2.986     2.997     0.121     0.121   0.242
   check_views:   qrd_engine    func   ff_n40C_1v95      3.563     3.562     0.049     0.049   0.242
   check_views:   qrd_engine    shift  ss_100C_1v60     28.430    28.430     0.316     0.318   0.800
   check_views:   qrd_engine    shift  tt_025C_1v80     30.866    30.877     0.121     0.121   0.800
   check_views:   qrd_engine    shift  ff_n40C_1v95     31.443    31.442     0.049     0.049   0.800
   check_views: qrd_engine largest model difference within the bound -0.0019 ns (func ss_100C_1v60 disp_context[2] setup)
   check_views: PASS

The chained ``make check-views`` at the end of the run repeats this for both
levels.

grinnell_qrd
============

The top's stages gave release 1.0's intermediate results so far. Its
detailed route ended after four rounds, three of them after antenna repair
(996, 122 and 41 antenna violations found by global routing), in 108.2
minutes against 66.1. Its ECO found the routed layout as in release 1.0:

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS    0.706 TNS     0.000  hold WNS    0.324 TNS     0.000 ns
   eco: 5_3_fillcell fast  setup WNS    3.975 TNS     0.000  hold WNS    0.011 TNS     0.000 ns
   eco: 5_3_fillcell 71 slew and 0 capacitance misses
   eco: 5_3_fillcell 26 antenna nets
   eco: 17 long nets split for slew or antenna
   eco: 72 nets rerouted, 36 cells added
   eco: 5_4_eco slow  setup WNS    0.721 TNS     0.000  hold WNS    0.404 TNS     0.000 ns
   eco: 5_4_eco fast  setup WNS    3.979 TNS     0.000  hold WNS    0.050 TNS     0.000 ns
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 1 antenna nets
   eco: 2 nets rerouted, 1 cells added
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 0 antenna nets

These are release 1.0's figures at every line, the second round for one
more engine pin included (``runs/release_1.rst``). The ECO took 41.7
minutes against 24.0.

State of the run
================

At its session's end, about 5 h 45 min after its start, the run was stopped in
the top's hand-off stage, after its finish stage. Every stage before has its
content stamp in the run's build folder. Still to be run on ``cf7775d``:

* the rest of ``make signoff``: the top's hand-off views, its sign-off, flat
  timing, the scan shift and gate-level reset runs of both final netlists,
  the four-state run and the bank latency run;
* ``make check-views`` on both levels;
* ``signoff run signoff/grinnell_qrd.toml --release``;
* release 1.0's views of the top under the new checks, and the cause of
  their hold at ff (+0.030 against +0.050 ns).

A ``make signoff`` resumed in the same build folder reruns only the stage
that was stopped and what follows it, and the checks, which run every time.
The record will say whether the run was resumed or started again from an
empty folder.
