==========================================
grinnell-qrd: release 1.0.1 run
==========================================

Release 1.0.1 is commit ``cf7775d``. It changes the hand-off views, their
checks, a test and a picture from release 1.0 (``c0bb84a``), and no RTL,
constraint, flow stage or view that the top's sign-off reads. On it, built
from an empty build folder, both levels gave SIGNOFF PASS and ``signoff run
signoff/NAME.toml --release`` passed for both, with every recorded figure
equal to release 1.0's. ``make signoff`` ended with ``signoff: every level
and check passed``, and ``make check-views`` passed on both levels. The run
was made in two parts: the session that started it ended in the top's
hand-off stage, and the next session resumed ``make signoff`` in the same
build folder (see The run).

The run
=======

``make signoff NUM_CORES=11`` was started at 14:24:58 UTC on 2026-12-26 in a
fresh clone of ``cf7775d``, with its ``build`` folder linked to a new, empty
folder and nothing else running on the machine. ``make check-views`` was
chained to run after it. The engine's ``--release`` run and a look at the
engine's views ran beside the top's build, with 4 and 2 threads, as in
release 1.0.

That session ended about 5 h 40 min after the start, in the top's hand-off
stage, after every flow stage of both levels had finished and written its
content stamp. At 20:27:57 UTC the next session ran ``make signoff
NUM_CORES=11`` again in the same clone and build folder, with ``make
check-views`` chained after it. Every flow stage found its inputs unchanged
and was skipped; the hand-off stages of both levels, both sign-offs, flat
timing, the scan shift and reset runs, the four-state run and the bank
latency run ran in full, as they do on every call. ``make signoff`` ended
with ``signoff: every level and check passed`` at 22:02:59 UTC, and ``make
check-views`` passed at 22:06:32 UTC. Beside it ran the engine's second
``--release`` run with 4 threads, the top's ``--release`` run with 8, and
the writing and checking of release 1.0's views of both levels (see below)
with 2.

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

In the resumed part, ``make signoff`` wrote the engine's views again and ran
its sign-off again on the same database: ``SIGNOFF PASS qrd_engine: 29
passed``, with ``record`` passed. That run replaces the engine's report,
which the top's ``levels`` check reads, so ``signoff run -j 4
signoff/qrd_engine.toml --release`` was run once more after it, beside the
top's checks. It gave ``SIGNOFF PASS qrd_engine: 29 passed`` again, with
``record`` passed (19 of 19), ``"release": true`` in its report and no check
left unrun; its check lines are those above, in another order and with other
times.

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

The top's stages gave release 1.0's intermediate results. Its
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

The top's sign-off in ``make signoff`` (``signoff run -j 11
signoff/grinnell_qrd.toml``) gave, in the resumed part:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 60 s
   PASS  bench        15 of 15 items passed, 81 s
   PASS  antenna      1 of 1 items passed, 155 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  electrical   19 of 19 items passed, 190 s
   PASS  slack        42 of 42 items passed, 193 s
   PASS  gatesim      24 of 24 items passed, 205 s
   PASS  macros       11 of 11 items passed, 221 s
   PASS  clocks       10 of 10 items passed, 284 s
   PASS  ir           2 of 2 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  lvs          11 of 11 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 2371 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS grinnell_qrd: 31 passed; not applicable: frozen, rebuilt, faults

(Lines of the other 15 checks, all PASS, are left out.) The ``record`` check
compared all 20 recorded figures with ``runs/signoff.csv``, which holds
release 1.0's, and found them equal. ``signoff run -j 8
signoff/grinnell_qrd.toml --release`` on the same build, after the engine's
second ``--release`` run:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 55 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  slack        42 of 42 items passed, 170 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 234 s
   PASS  clocks       10 of 10 items passed, 251 s
   PASS  gatesim      24 of 24 items passed, 274 s
   PASS  macros       11 of 11 items passed, 336 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 847 s
   PASS  lvs          11 of 11 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 2008 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS grinnell_qrd: 31 passed; not applicable: frozen, rebuilt, faults

(The other 16 checks passed as well.) Its report marks the run as a release
run (``"release": true``) and lists no check as not run. Its ``levels``
check read the engine's report in the build folder, which was then that of
the engine's second ``--release`` run.

.. table:: grinnell_qrd, release 1.0.1 run against release 1.0

   ===================================== =============================== ===============================
   Figure                                Release 1.0.1 run               Release 1.0
   ===================================== =============================== ===============================
   setup WNS func, ss / tt / ff          +1.101 / +3.183 / +4.043 ns     +1.101 / +3.183 / +4.043 ns
   hold WNS func, ss / tt / ff           +0.404 / +0.130 / +0.050 ns     +0.404 / +0.130 / +0.050 ns
   setup WNS shift, ss / tt / ff         +14.793 / +17.136 / +18.072 ns  +14.793 / +17.136 / +18.072 ns
   hold WNS shift, ss / tt / ff          +0.404 / +0.130 / +0.050 ns     +0.404 / +0.130 / +0.050 ns
   mean clock arrival, ss / tt / ff      5.823 / 3.286 / 2.193 ns        5.823 / 3.286 / 2.193 ns
   port skew / clock skew, ss            0.261 / 0.785 ns                0.261 / 0.785 ns
   worst clock slew, tt                  119 ps                          119 ps
   IR drop, VDD (estimate)               0.442% (7.95 mV)                0.442% (7.95 mV)
   die, cell area                        7,011,186 / 299,012 um2         7,011,186 / 299,012 um2
   placed cells, wire length             33,150 / 2,696,041 um           33,150 / 2,696,041 um
   power, workload at tt (estimate)      346.7 mW (14.0 mW clock)        346.7 mW (14.0 mW clock)
   coverage, lines / branches            100% / 99.6%                    100% / 99.6%
   mutants caught, all / control         100% / 85%                      100% / 85%
   ===================================== =============================== ===============================

Flat timing and the project's checks
====================================

``scripts/flat_timing.py`` timed the top with the engine netlists and their
own extraction in both modes at ss and ff, and gave release 1.0's figures to
the last digit:

.. code-block:: text

   flat_timing: func ss_100C_1v60 setup +0.550 hold +0.333, across the edge setup +1.142 hold +0.362
   flat_timing: func ff_n40C_1v95 setup +4.160 hold +0.038, across the edge setup +4.160 hold +0.038
   flat_timing: shift ss_100C_1v60 setup +14.579 hold +0.333, across the edge setup +24.065 hold +0.362
   flat_timing: shift ff_n40C_1v95 setup +18.006 hold +0.038, across the edge setup +27.810 hold +0.038
   flat_timing: PASS

``make -f scan.mk scan`` shifted patterns through every chain of both final
netlists (``6_final.v`` of each level) in Verilator: 4 chains of 1,327 flops
in the engine, and 20 chains of 1,017 to 1,327 flops at the top, which hold
25,300 of its 25,302 flops and latches (the two synchronizer flops are in
no chain), as in release 1.0:

.. code-block:: text

   scan: PASS, 24 chains of engine and top simulated in 298 s

It then ran the reset bypass on both final netlists in Icarus Verilog, with
``test_mode`` held at 1 and ``rst_n`` pulsed low:

.. code-block:: text

   reset_bypass_engine_tb: test_mode 1, update of context 19 with k = 4, 41 reset pins
   reset_bypass_engine_tb: all 41 reset pins at 0 before the first edge of the reset
   reset_bypass_engine_tb: all 41 reset pins at 0 at the end of the reset
   reset_bypass_engine_tb: all 41 reset pins at 1 before the first edge after the release
   reset_bypass_engine_tb: dispatch beat 0 on the pins in the release cycle, beat 6 at cycle 7
   reset_bypass_engine_tb: 44 reads, 44 writes, done_valid at cycle 204 after the release
   reset_bypass_engine_tb: BENCH PASS
   reset_bypass_top_tb: test_mode 1, 254 beats, 64 weight beats, 1028 reset pins, budget 6616 cycles
   reset_bypass_top_tb: all 1028 reset pins at 0 before the first edge of the reset
   reset_bypass_top_tb: all 1028 reset pins at 0 at the end of the reset
   reset_bypass_top_tb: all 1028 reset pins at 1 before the first edge after the release
   reset_bypass_top_tb: first header taken at rising edge 2 after the release
   reset_bypass_top_tb: u_engine0 to u_engine3 finished 34, 23, 14 and 9 jobs
   reset_bypass_top_tb: 254 beats sent, 64 weight beats received, the last at cycle 2132 after the release
   reset_bypass_top_tb: BENCH PASS
   reset: PASS, reset under test_mode 1 on engine and top simulated in 684 s

Every flop with an asynchronous reset (41 in the engine, 1,028 at the top,
the engines' included) followed ``rst_n`` within a quarter cycle, in both
directions, so the logic resets directly, past the synchronizer and the
engines' reset stages. The engine took the dispatch beat that the bench
offered in the release cycle and wrote the 44 words that the model gives.
At the top the bench offered the first header at once after the release;
it was taken at the second rising edge, the first at which
``s_axis_snap_tready`` was high (the fourth in functional mode, behind the
synchronizer), and the weights of the first 8 contexts of the
``gain_carry`` case came out as the model gives them.

The four-state run (``make -f verify.mk fourstate``, on the RTL as Yosys
elaborates it) found no X on a control output after reset
(``FOURSTATE PASS``), and the bank latency run (``make -f verify.mk
latency``) found every read of all 20 bank and port pairs 6 cycles from
request to response register in the ``solve_storm`` case. ``make signoff``
then ended with ``signoff: every level and check passed`` (exit status 0)
after 1 h 35 min in the resumed part (``/usr/bin/time``: 1:35:02, peak
resident memory 7.4 GB).

Hand-off views
==============

The hand-off stages wrote 15 views for each level, NAME being the level:

* ``NAME.gds``, ``NAME.lef``;
* ``NAME.v`` (no supplies) and ``NAME.pg.v`` (with ``VDD`` and ``VSS``);
* ``NAME.func.sdc`` and ``NAME.shift.sdc``;
* ``NAME_slow.spef``, ``NAME_typ.spef`` and ``NAME_fast.spef``, extracted
  with sign-off's rules for ss, tt and ff;
* ``NAME_func_slow.lib``, ``NAME_func_typ.lib``, ``NAME_func_fast.lib``,
  ``NAME_shift_slow.lib``, ``NAME_shift_typ.lib`` and
  ``NAME_shift_fast.lib``, the timing models by mode and corner.

``make check-views``, chained after ``make signoff``, ran ``make
clock-latency`` and then ``scripts/check_views.py`` on both levels' views
and passed (``check_views: PASS``, exit status 0, at 22:06:32 UTC).

.. table:: Worst slack from the hand-off views against release 1.0's sign-off (ns)

   ============ ====== ============ ======= ========= ====== ========= =====
   Level        Mode   Corner       Setup   Sign-off  Hold   Sign-off  Bound
   ============ ====== ============ ======= ========= ====== ========= =====
   qrd_engine   func   ss_100C_1v60 0.550   0.550     0.316  0.318     0.242
   qrd_engine   func   tt_025C_1v80 2.986   2.997     0.121  0.121     0.242
   qrd_engine   func   ff_n40C_1v95 3.563   3.562     0.049  0.049     0.242
   qrd_engine   shift  ss_100C_1v60 28.430  28.430    0.316  0.318     0.800
   qrd_engine   shift  tt_025C_1v80 30.866  30.877    0.121  0.121     0.800
   qrd_engine   shift  ff_n40C_1v95 31.443  31.442    0.049  0.049     0.800
   grinnell_qrd func   ss_100C_1v60 0.933   1.101     0.265  0.404     0.242
   grinnell_qrd func   tt_025C_1v80 3.143   3.183     0.059  0.130     0.242
   grinnell_qrd func   ff_n40C_1v95 4.083   4.043     0.013  0.050     0.242
   grinnell_qrd shift  ss_100C_1v60 14.771  14.793    0.265  0.404     0.800
   grinnell_qrd shift  tt_025C_1v80 17.144  17.136    0.059  0.130     0.800
   grinnell_qrd shift  ff_n40C_1v95 18.078  18.072    0.013  0.050     0.800
   ============ ====== ============ ======= ========= ====== ========= =====

Each figure is the level's netlist timed with that corner's SPEF and Liberty
under that mode's delivered SDC, with the engines as their hand-off models
of the same mode and corner at the top. "Sign-off" is release 1.0's figure,
which the release 1.0.1 run repeated. The bound is 2% of the mode's period.

The engine's figures lie within 11 ps of sign-off's. The top's differ from
sign-off's by up to 168 ps in setup and 139 ps in hold, within the bound,
and the causes were found at ss and ff by timing the same session with the
engine's release 1.0 abstract view in place of its hand-off model:

* Setup at ss, +0.933 against +1.101 ns. The worst path is
  ``u_engine0/clk`` to ``scan_out[1]``. Its arc inside the engine is
  5.012 ns in the hand-off model and 4.824 ns in the abstract view, with the
  top's derate applied to both. The abstract views that the top's sign-off
  reads are written by the abstract stage from the flow's own extraction,
  like release 1.0's hand-off views, while sign-off extracts ss with the
  PDK's maximum rules and contact resistances, as the hand-off models are
  written. With the abstract view the same session gives +1.122 ns on that
  path and +1.119 ns on the worst, inside the ingest unit; sign-off, with
  its own extraction of the top, gives +1.101 ns on ``scan_out[1]``. Flat
  timing, with the engine's netlist and sign-off's extraction, has the path
  reach ``scan_out[1]`` at 10.89 ns, and the model's session at 10.903 ns,
  so the model is the closer view. Flat timing reports +1.14 ns on the path
  only because its constraints choose an engine register as the budgets'
  reference pin, where the hand-off SDC names
  ``u_backsub.out_weight[207]``, whose clock arrives 0.19 ns earlier.
* Hold, +0.265 / +0.059 / +0.013 ns against +0.404 / +0.130 / +0.050 ns.
  The worst hold path then runs into an engine pin, the crossbar's south
  read data into ``u_engine2``, because the model's hold arcs hold the
  derates and the abstract view's do not. With the abstract view the session
  gives +0.404 ns at ss and +0.050 ns at ff, as sign-off does. At ff the hold
  arc of that pin is 0.795 ns in the model against 0.758 ns in the abstract
  view. Flat timing gives +0.362 ns at ss and +0.038 ns at ff on the same
  pins, so there the model is 97 and 25 ps more pessimistic than the
  netlist. That margin was not traced further.

Every clock tree path of every model equalled the latency report, at the
printed digit: for the top, 4.747 to 6.724 ns at ss, 2.653 to 3.764 ns at tt
and 1.766 to 2.490 ns at ff (rising edge, both modes), the engines'
insertion delay included; for the engine, 2.248 to 3.059 ns at ss and
0.854 to 1.135 ns at ff.

Model against netlist, port by port (setup and hold at every port but
``clk``, in both modes at three corners): the engine's 2,862 comparisons lie
within 1.9 ps (``disp_context[2]`` setup at ss). Of the top's 1,623, all
lie within 14.3 ps (``scan_in[11]`` hold at ss in shift) but the hold of
``m_axis_wgt_tlast`` in both modes at each corner, 85, 52 and 33 ps better
in the model at ss, tt and ff. The check names the cause for those six: the model has one
delay arc to an output, from its slowest path, and the paths to
``m_axis_wgt_tlast`` spread by 134, 74 and 50 ps. ``scan_out``, which had
come within 0.3 ps of the bound on a stand-in of the top before its route
(``runs/views_1.rst``), lies within 13 ps on the routed top.

.. code-block:: text

   check_views: grinnell_qrd largest model difference within the bound +0.0143 ns (shift ss_100C_1v60 scan_in[11] hold)
   check_views: qrd_engine largest model difference within the bound -0.0019 ns (func ss_100C_1v60 disp_context[2] setup)
   check_views: PASS

Release 1.0's views under the new checks
========================================

Release 1.0's hand-off stage (commit ``c0bb84a``, ``flow/stage.py LEVEL
handoff`` with ``QRD_HANDOFF_DIR`` set to a folder of its own) was run on
this run's databases of both levels, beside the run, and
``scripts/check_views.py --names 1.0`` of ``cf7775d`` checked its views
against this run's latency reports. Both levels failed, as they must:

.. table:: Release 1.0's views under the checks of release 1.0.1

   ============ ======================== ========================== ==================================
   Level        Clock tree paths missed  Port comparisons missed    Worst slack against sign-off
   ============ ======================== ========================== ==================================
   qrd_engine   22 of 24                 2,119 of 2,862             setup +0.986 against +0.550 ns at
                                                                    ss, func: MISS
   grinnell_qrd 24 of 24                 1,272 of 1,719             within the bound; hold +0.030
                                                                    against +0.050 ns at ff
   ============ ======================== ========================== ==================================

.. code-block:: text

   check_views: grinnell_qrd func ss_100C_1v60 clock tree path max rise 3.414 ns, measured 6.724 ns, MISS
   check_views: grinnell_qrd func ss_100C_1v60 clock tree path min rise 4.870 ns, measured 4.747 ns, MISS
   check_views: grinnell_qrd func ff_n40C_1v95 clock tree path max rise 1.360 ns, measured 2.490 ns, MISS
   grinnell_qrd  func   ss_100C_1v60  rst_n                      setup   11.5782   10.9530   -0.6252  MISS
   grinnell_qrd  func   ss_100C_1v60  scan_in[0]                 setup      none    3.7244       inf  MISS
   grinnell_qrd  func   ss_100C_1v60  scan_in[16]                setup    2.4728    2.8336   +0.3608  MISS
   qrd_engine    func   ss_100C_1v60  rst_n                      setup    2.9047    1.4478   -1.4569  MISS
   check_views: FAIL

The shift paths stand in release 1.0's functional models, which were
written with ``scan_en`` and ``test_mode`` free. The top's func model has a
setup and a hold arc from each of ``scan_in[0]`` to ``scan_in[15]``, where
the functional netlist has no path at all (``none``), and from
``scan_in[16]`` to ``scan_in[19]`` arcs 0.20 to 0.43 ns off the functional
netlist's. Its ``rst_n`` setup arc is the test-mode bypass, 0.63 ns tighter
than the functional netlist at the top and 1.46 ns in the engine. The
clock tree paths of the top's models leave out the engines' insertion delay
and the derate, so each maximum lies below its minimum. The engine's figures
equal those on the engine rebuilt on ``6db98be`` (``runs/views_1.rst``).

Causes of the differences in release 1.0's own check
----------------------------------------------------

Release 1.0's ``make check-views`` gave the engine's functional setup at ss
as +0.986 ns, against sign-off's +0.550 ns, and the top's hold at ff as
+0.030 ns, against sign-off's +0.050 ns, and ``check_views.py --names 1.0``
above gives the same two figures on this run's databases. Both come from the
parasitics.
Release 1.0 delivered the flow's final extraction, made with the platform's
own rules (``rcx_patterns.rules``) and no contact resistance, for every
corner, while sign-off extracts each corner with the PDK's rules for it and
the PDK's contact resistances, as release 1.0.1's hand-off stage does:

* the engine's session with release 1.0.1's slow SPEF in place of release
  1.0's gives +0.550 ns (``runs/views_1.rst``);
* the top's session with release 1.0.1's fast SPEF in place of release
  1.0's, and every other view of release 1.0 kept, gives +0.050 ns at ff,
  on the same path as sign-off, the crossbar's south read data into
  ``u_engine2``.

The SRAM derate in release 1.0's SDC, which holds the late factor of ss and
the early factor of ff at every corner, was the other candidate. The second
session above kept release 1.0's SDC and still gave sign-off's figure, and
release 1.0.1's SDC holds the same derate lines, so the derate is not the
cause.

Figures against release 1.0
===========================

No sign-off figure moved. The ``record`` checks of both levels compared every
recorded figure (19 of the engine, 20 of the top) with release 1.0's in
``runs/signoff.csv`` and found them equal, and the tables above give the
others to the last printed digit. Flat timing, the chain lengths and the
pictures of both levels (``scripts/unit_picture.py`` on this run's
databases gives the committed pictures byte for byte) are those of release
1.0.

One figure of release 1.0's notes moved: the top's clock latency, 4.63 to
6.39 ns at ss in release 1.0, is 4.747 to 6.724 ns in this run's ``make
clock-latency``. The layout is the same; the measurement changed with the
views it reads. ``make clock-latency`` of commit ``95d4622`` read the flow's
own extraction, left ``clk`` without a slew, and took the engines' insertion
delay from their release 1.0 views. With the flow's extraction in place of
this run's slow SPEF, and nothing else changed, this run's script gives
4.663 to 6.684 ns (6.256 ns to the top's latest register): sign-off's
extraction adds 84 ps at the earliest sink and 69 ps at the latest register.
The remaining 33 to 36 ps against release 1.0's 4.630 and 6.220 ns is the
one other change in the top's part, the slew of a
``sky130_fd_sc_hd__buf_2`` at ``clk``, which was not measured apart. The
engines' part rises from 2.81 to 3.059 ns, since the engine's models now
hold the 5% derate and sign-off's extraction.

Wall time
=========

The first part ran from 14:24:58 UTC for about 5 h 40 min, to the session's
end in the top's hand-off stage. The second part ran ``make signoff`` from
20:27:57 to 22:02:59 UTC (1:35:02) and ``make check-views`` to 22:06:32 UTC.
The run took about 7 h 20 min of wall time in all, against 3 h 58 min for
release 1.0, most of the difference in the slower stages. The ``--release``
runs and the checks of release 1.0's views ran beside the second part.
