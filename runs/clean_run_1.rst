==============================================
grinnell-qrd: first clean ``make signoff`` run
==============================================

Both levels were built by ``make signoff NUM_CORES=11`` on commit
``3a0316f``, in a fresh clone with an empty build folder, on a machine with
15 cores and 48 GiB. The engine's stages ran first. Its sign-off then ran
with 4 jobs beside the top's stages, which use the engine's final abstract
and timing views. The top's sign-off, flat timing, the scan shift simulation,
the four-state run and the bank latency run followed.

The engine gave SIGNOFF PASS, and so did its ``--record`` and ``--release``
runs. The top gave SIGNOFF FAIL on ``grid`` and ``ir``, both from 37 port
buffers whose supply pins the flow left on no net, and on ``record``, because
``runs/signoff.csv`` still held the top's figures from its first pass. Every
other check of the top passed. The supply fault is fixed in commit
``f0b7e12``, and the top was rebuilt from its ECO on that commit (see
Rerun from the ECO below). The release therefore still needs a clean run on
one commit.

The run took 4 h 57 min of wall time (``/usr/bin/time``: 4:57:27, peak
resident memory 7.4 GB), and ended with ``signoff: failed: grinnell_qrd``.
Flat timing, the scan shift simulation, the four-state run and the bank
latency run passed.

Stage times
===========

.. table:: Stage times of the release run (minutes)

   =========== ============ ==============
   Stage       qrd_engine   grinnell_qrd
   =========== ============ ==============
   synth       0.8          0.6
   floorplan   0.8          1.0
   gpl         6.0          16.0
   place       2.0          2.6
   cts         1.4          1.5
   grt         4.4          5.1
   route       48.4         86.7
   eco         27.9         32.0
   finish      2.5          3.9
   abstract    1.1          --
   =========== ============ ==============

The top's route ran beside the engine's sign-off, ``--record`` and
``--release`` runs (4 jobs each), and took 86.7 minutes against 66.6 in an
earlier run of the same flow without them. Its three antenna rounds inserted
4,341, 872 and then fewer diodes, and each round's detailed route spent most
of its iterations on the last few violations.

qrd_engine
==========

The engine's ECO started from the routed layout with 574 slew misses on the
kit's extraction, as in the engine's earlier runs, and cleared them in one
round (45 cells added, 811 nets rerouted):

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS    0.581 TNS     0.000  hold WNS    0.270 TNS     0.000 ns
   eco: 5_3_fillcell fast  setup WNS    3.246 TNS     0.000  hold WNS    0.035 TNS     0.000 ns
   eco: 5_3_fillcell 574 slew and 0 capacitance misses
   eco: 5_4_eco slow  setup WNS    0.550 TNS     0.000  hold WNS    0.310 TNS     0.000 ns
   eco: 5_4_eco fast  setup WNS    3.249 TNS     0.000  hold WNS    0.049 TNS     0.000 ns
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 0 antenna nets

``signoff run -j 4 signoff/qrd_engine.toml``:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  equiv        5 of 5 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  slack        36 of 36 items passed, 530 s
   PASS  lvs          9 of 9 items passed, 550 s
   PASS  clocks       10 of 10 items passed, 611 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  ir           2 of 2 items passed, 744 s
   PASS  mutants      2 of 2 items passed, 801 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS qrd_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

.. table:: qrd_engine sign-off figures, release run

   ===================================== =========================================
   Figure                                Value
   ===================================== =========================================
   setup WNS func, ss / tt / ff          +0.550 / +2.997 / +3.562 ns
   hold WNS func, ss / tt / ff           +0.318 / +0.121 / +0.049 ns
   setup WNS shift, ss / tt / ff         +28.430 / +30.877 / +31.442 ns
   hold WNS shift, ss / tt / ff          +0.318 / +0.121 / +0.049 ns
   TNS, setup and hold                   0 in every mode and corner
   mean clock arrival, ss / tt / ff      2.618 / 1.473 / 0.989 ns
   port skew, ss / tt / ff               0.171 / 0.086 / 0.053 ns
   clock skew, ss                        0.547 ns
   worst clock slew, tt                  120 ps
   slew and capacitance misses           0 in every mode and corner
   IR drop, VDD / VSS                    0.0088% (0.159 mV) / 0.0102% (0.184 mV)
   DRC, LVS, antenna                     0 markers, clean, 0 nets
   die                                   585.12 x 1017.28 um (595,231 um2)
   cell area, utilization                363,908 um2, 63.6% of the core
   placed cells                          44,053
   wire length                           1,658,897 um
   power, workload at tt                 59.88 mW (11.50 mW clock)
   coverage, lines / branches            100% / 98.8%
   mutants caught, all / control         100% / 90%
   ===================================== =========================================

grinnell_qrd
============

The top's ECO split 17 long nets and buffered 15 engine and SRAM pins for
their antennas, and ended with no slew, capacitance or antenna miss
(``runs/top_eco_1.rst``). ``signoff run -j 11 signoff/grinnell_qrd.toml``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 46 s
   PASS  crossings    3 of 3 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 110 s
   FAIL  grid         6 of 7 items passed, 158 s
           fail pins: 148 supply pins are on no net of their kind (global_connect ties
           cells that were added late): wire13000/VGND, wire13000/VNB, wire13000/VPB,
           wire13000/VPWR, wire13001/VGND and 143 more
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  slack        42 of 42 items passed, 193 s
   PASS  macros       11 of 11 items passed, 205 s
   PASS  clocks       10 of 10 items passed, 265 s
   ERROR ir           0 of 1 items passed, 284 s
           error run: the current of wire13000, wire13001, wire13002 and 34 more cannot
           be counted, since their supply pins are on no supply net
   PASS  mutants      2 of 2 items passed, 686 s
   PASS  lvs          11 of 11 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 2013 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       13 of 20 items passed, 0 s
   SIGNOFF FAIL grinnell_qrd (not signed off): 28 passed; failed: grid, ir, record;
   not applicable: frozen, rebuilt, faults

.. table:: grinnell_qrd sign-off figures, this run

   ===================================== =========================================
   Figure                                Value
   ===================================== =========================================
   setup WNS func, ss / tt / ff          +1.101 / +3.183 / +4.043 ns
   hold WNS func, ss / tt / ff           +0.404 / +0.130 / +0.050 ns
   setup WNS shift, ss / tt / ff         +14.793 / +17.136 / +18.072 ns
   hold WNS shift, ss / tt / ff          +0.404 / +0.130 / +0.050 ns
   TNS, setup and hold                   0 in every mode and corner
   mean clock arrival, ss / tt / ff      5.823 / 3.286 / 2.193 ns
   port skew, ss / tt / ff               0.261 / 0.139 / 0.079 ns
   clock skew, ss                        0.785 ns
   worst clock slew, tt                  119 ps
   slew and capacitance misses           0 in every mode and corner
   worst slew, ss                        0.566 ns (``u_sb0.u_sram/addr0[8]``)
   DRC, LVS, antenna                     0 markers, clean, 0 nets
   die                                   2852.0 x 2458.34 um (7,011,186 um2)
   cell area, utilization                299,012 um2, 63.5%
   placed cells of the top's own         33,150
   wire length                           2,696,041 um
   power, workload at tt (estimate)      346.7 mW (303.2 mW in the engines
                                         and SRAMs)
   coverage, lines / branches            100% / 99.6%
   mutants caught, all / control         100% / 85%
   ===================================== =========================================

The worst setup path at ss is ``u_engine0/scan_out[1]`` to ``scan_out[1]``
(+1.101 ns), and the worst register-to-register path is inside the ingest
unit (+1.120 ns). The worst hold at ff is the crossbar's south read data into
``u_engine2`` (+0.050 ns). The SRAM paths rest on the SRAM's typical-only
model and are estimates.

Cause of the supply fault
=========================

The 37 cells are buffers that the route's repair put on the top's port nets
(``wire13000`` drives ``scan_out[6]``). The flow's hooks run
``global_connect`` after placement and after the clock tree, and the flow
runs it again only when it finishes the layout, so these buffers had no
supply connection when the ECO read the routed database. The ECO then holds every cell on a port net
(``flow/eco_timing.tcl``), so that the level above keeps the load and drive
that its view gives, and ``global_connect`` skips a held cell (ODB-0383, 148
warnings in the ECO's log and 37 in the finish stage's). The engine's ECO
showed none, because its port cells are placed before routing and connected
then.

The ECO now releases its holds just before it connects supplies. Applied to
a copy of this run's ``6_final.odb``, the same two steps left 0 supply pins
on no net, against 148 before.

Flat timing and the project's checks
====================================

``scripts/flat_timing.py`` timed the top with the engine netlists and their
own extracted wires in both modes at ss and ff. Every figure is positive:

.. table:: Flat timing, worst slack in ns

   ====== ============ ======= ====== ============= ============
   Mode   Corner       Setup   Hold   Edge setup    Edge hold
   ====== ============ ======= ====== ============= ============
   func   ss_100C_1v60 +0.550  +0.333 +1.142        +0.362
   func   ff_n40C_1v95 +4.160  +0.038 +4.160        +0.038
   shift  ss_100C_1v60 +14.579 +0.333 +24.065       +0.362
   shift  ff_n40C_1v95 +18.006 +0.038 +27.810       +0.038
   ====== ============ ======= ====== ============= ============

.. table:: Flat timing across each engine's edge, func mode, in ns

   ============= ========== ========= ========== =========
   Instance      Setup, ss  Hold, ss  Setup, ff  Hold, ff
   ============= ========== ========= ========== =========
   ``u_engine0`` +1.142     +0.773    +4.160     +0.178
   ``u_engine1`` +1.409     +0.445    +4.241     +0.058
   ``u_engine2`` +1.845     +0.362    +4.388     +0.038
   ``u_engine3`` +1.658     +0.627    +4.341     +0.121
   ============= ========== ========= ========== =========

The worst setup at ss (+0.550 ns) lies inside the engines and equals the
engine's own sign-off figure. The worst hold at ff (+0.038 ns) crosses the
edge of ``u_engine2``, 12 ps below the top's own sign-off figure, which
times the engine by its timing views.

The other checks:

.. code-block:: text

   scan: engine chains hold 1327 to 1327 flops
   scan: top has 25302 flops and latches, 25300 scan flops, 25300 of them in chains
   scan: top chains hold 1017 to 1327 flops
   scan: PASS, 24 chains of engine and top simulated in 263 s
   fourstate: PASS
   bank_latency: PASS, 20 pairs, every read 6 cycles from request to response register,
   readout slots 3 cycles after the request

.. table:: Bank read latency on ``tests/cases/solve_storm.snap.hex``

   ============ ===== ============== =================
   Requester    Bank  Reads          Latency (cycles)
   ============ ===== ============== =================
   engine 0, 1  0-3   704 each       6
   engine 2, 3  0-3   616 each       6
   readout      0-3   1,800 each     6 (slot 3 cycles after the request)
   ============ ===== ============== =================

The hand-off views of both levels were written. ``make check-views`` loaded
them and failed on the top's power-aware netlist for the same supply fault,
which shows that check failing on a real fault:

.. code-block:: text

   check_views: grinnell_qrd clk insertion delay at ss_100C_1v60 4.870 to 3.414 ns
   check_views:   grinnell_qrd  func   ss_100C_1v60      1.036     0.360
   check_views:   grinnell_qrd  func   ff_n40C_1v95      3.980     0.030
   check_views: FAIL grinnell_qrd netlist: ... 148 of 205944 supply pins in
   .../grinnell_qrd.pg.v are open or on the wrong net (exit 1)

The top's timing models give a minimum clock tree path above the maximum,
both below the 5.823 ns mean arrival that sign-off measures at ss. The cause
was not found.

Rerun from the ECO
==================

With the ECO fixed (commit ``f0b7e12``), the top was rebuilt from its ECO in
a copy of this run's build folder. The fix touches only ``flow/eco.tcl``,
which every stage's input digest includes, so the engine's stages and the
top's stages up to ``route`` were marked current with ``flow/stage.py
--touch``: none of them reads the ECO script, and the engine's ECO log had
no skipped cell. ``make signoff NUM_CORES=11`` then ran the engine's
sign-off, the top's ECO, finish and hand-off, the top's sign-off and the
project's checks. This is a stage-by-stage build, not a clean one.

The top's ECO repeated this run's figures exactly (setup +0.721 ns at ss,
hold +0.050 ns at ff, 0 slew and 0 antenna misses), and its final
``global_connect`` skipped no cell. ``signoff run -j 5
signoff/grinnell_qrd.toml --record`` wrote the top's figures to
``runs/signoff.csv``, and the plain run of ``make signoff`` beside it passed
every check:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 214 s
           pass pins: 0 supply pins are on no net of their kind
   PASS  ir           2 of 2 items passed, 547 s
           pass drop/VDD: 0.44178 % (at most 2), 7.95 mV at u_engine1 (1175.76, 1229.44)
           pass drop/VSS: 0.43461 % (at most 2), 7.82 mV at u_engine1 (1162.19, 1229.44)
   PASS  drc          3 of 3 items passed, 1389 s
   SIGNOFF PASS grinnell_qrd: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS grinnell_qrd: 31 passed; not applicable: frozen, rebuilt, faults

Every other figure of the top equals the table above. The IR drop of the
two levels sums to 0.451% on VDD and 0.445% on VSS, against the 3% rail
budget, with each engine loaded with the 59.88 mW of its own run. The flat
timing of the rerun gave the same figures as this run, the scan shift, the
four-state run and the bank latency passed again, and ``make signoff`` ended
with ``signoff: every level and check passed`` after 80 minutes.
``make check-views`` on the rerun's hand-off views passed, with the same
slack as above and no open supply pin.

.. table:: Before and after the ECO fix

   ============================ ==================== ====================
   Check of grinnell_qrd        first clean run      rerun from the ECO
   ============================ ==================== ====================
   supply pins on no net        148 (37 cells)       0
   IR drop, VDD / VSS           not computed         0.442% / 0.435%
   verdict                      SIGNOFF FAIL         SIGNOFF PASS
   ============================ ==================== ====================

What is open
============

- A clean ``make signoff`` on one commit that carries the ECO fix, and the
  top's ``--record`` and ``--release`` runs on it. The engine's
  ``--release`` run passed on this run's build.
- The top's timing models and their clock tree paths (see above).
