======================================
grinnell-qrd: release 1.0 sign-off run
======================================

Release 1.0 is commit ``c0bb84a``. ``make signoff NUM_CORES=11`` built both
levels on it, in a fresh clone with an empty build folder, on a machine with
15 cores and 48 GiB. The engine's stages ran first. Its sign-off then ran
with 4 jobs beside the top's stages, which use the engine's final abstract
and timing views. The top's sign-off, flat timing, the scan shift simulation,
the four-state run and the bank latency run followed. ``signoff run ...
--record`` and then ``signoff run ... --release`` were run on the same build
for each level, as the sections below give.

Both levels gave SIGNOFF PASS inside the outline fixed at freeze, and so did
their ``--record`` and ``--release`` runs. Flat timing in both modes at ss
and ff, the scan shift simulation of all 24 chains, the four-state run and
the bank latency run passed in the same run, which ended with ``signoff:
every level and check passed``. ``make check-views`` then loaded every
hand-off view of both levels and passed.

The run took 3 h 58 min of wall time (``/usr/bin/time``: 3:58:27, peak
resident memory 7.4 GB, exit status 0), against 4 h 57 min for the first
clean run on commit ``3a0316f`` (``runs/clean_run_1.rst``). The detailed
routes of both levels were shorter (44.7 and 66.1 minutes, against 48.4 and
86.7). The engine's ``--record`` and ``--release`` runs overlapped only the
first 20 minutes of the top's route this time, against all of it before.

Stage times
===========

.. table:: Stage times of the release run (minutes)

   =========== ============ ==============
   Stage       qrd_engine   grinnell_qrd
   =========== ============ ==============
   synth       0.9          0.4
   floorplan   0.8          0.7
   gpl         6.1          15.0
   place       2.1          2.3
   cts         1.5          1.7
   grt         4.2          4.5
   route       44.7         66.1
   eco         22.2         24.0
   finish      1.9          2.8
   abstract    0.8          --
   =========== ============ ==============

qrd_engine
==========

The engine's ECO started from the routed layout with 574 slew misses on the
kit's extraction and cleared them in one round (45 cells added, 811 nets
rerouted), as in the first clean run:

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS    0.581 TNS     0.000  hold WNS    0.270 TNS     0.000 ns
   eco: 5_3_fillcell fast  setup WNS    3.246 TNS     0.000  hold WNS    0.035 TNS     0.000 ns
   eco: 5_3_fillcell 574 slew and 0 capacitance misses
   eco: 5_4_eco slow  setup WNS    0.550 TNS     0.000  hold WNS    0.310 TNS     0.000 ns
   eco: 5_4_eco fast  setup WNS    3.249 TNS     0.000  hold WNS    0.049 TNS     0.000 ns
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 0 antenna nets

The engine's sign-off in ``make signoff`` (``signoff run -j 4
signoff/qrd_engine.toml``) gave SIGNOFF PASS with 29 checks passed, and
``record`` passed, since ``runs/signoff.csv`` already held these figures.
``signoff run -j 4 signoff/qrd_engine.toml --record`` then gave SIGNOFF PASS
and left ``runs/signoff.csv`` unchanged. ``signoff run -j 4
signoff/qrd_engine.toml --release`` on the same build:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  equiv        5 of 5 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  lvs          9 of 9 items passed, 483 s
   PASS  drc          3 of 3 items passed, 620 s
   PASS  clocks       10 of 10 items passed, 623 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  mutants      2 of 2 items passed, 761 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qrd_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Its report marks the run as a release run (``"release": true``). Every
figure equals the first clean run's, to the last digit that sign-off prints:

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
   port skew, ss                         0.171 ns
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

The worst setup path at ss is inside ``u_internal``
(``update_real_q[5]`` to ``sum_real[25]``), and the worst hold at ff is the
input ``disp_data[9]`` into its port register.

grinnell_qrd
============

The top's ECO started with 71 slew misses and 26 antenna nets on the kit's
extraction, split 17 long nets, buffered 15 engine and SRAM pins for their
antennas, and in a second round one more engine pin, and ended with none
(``runs/top_eco_1.rst`` describes the method):

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS    0.706 TNS     0.000  hold WNS    0.324 TNS     0.000 ns
   eco: 5_3_fillcell fast  setup WNS    3.975 TNS     0.000  hold WNS    0.011 TNS     0.000 ns
   eco: 5_3_fillcell 71 slew and 0 capacitance misses
   eco: 5_3_fillcell 26 antenna nets
   eco: 5_4_eco slow  setup WNS    0.721 TNS     0.000  hold WNS    0.404 TNS     0.000 ns
   eco: 5_4_eco fast  setup WNS    3.979 TNS     0.000  hold WNS    0.050 TNS     0.000 ns
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 0 antenna nets

The top's sign-off in ``make signoff`` (``signoff run -j 11
signoff/grinnell_qrd.toml``) gave ``SIGNOFF PASS grinnell_qrd: 31 passed;
not applicable: frozen, rebuilt, faults``. ``signoff run -j 4
signoff/grinnell_qrd.toml --record``, run beside it, gave SIGNOFF PASS with 30
checks passed and left ``runs/signoff.csv`` unchanged, since it already held
these figures:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 172 s
   PASS  grid         7 of 7 items passed, 199 s
   PASS  macros       11 of 11 items passed, 368 s
   PASS  electrical   19 of 19 items passed, 382 s
   PASS  slack        42 of 42 items passed, 385 s
   PASS  clocks       10 of 10 items passed, 467 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  lvs          11 of 11 items passed, 759 s
   PASS  drc          3 of 3 items passed, 1245 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grinnell_qrd: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run -j 8 signoff/grinnell_qrd.toml --release`` on the same build,
after the record run, beside the end of ``make signoff``:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  electrical   19 of 19 items passed, 155 s
   PASS  slack        42 of 42 items passed, 159 s
   PASS  clocks       10 of 10 items passed, 203 s
   PASS  gatesim      24 of 24 items passed, 226 s
   PASS  macros       11 of 11 items passed, 251 s
   PASS  ir           2 of 2 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 587 s
   PASS  lvs          11 of 11 items passed, 714 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS grinnell_qrd: 31 passed; not applicable: frozen, rebuilt, faults

Its report marks the run as a release run (``"release": true``) and lists no
check as not run. Its ``levels`` check read the engine's ``--release``
report.

.. table:: grinnell_qrd sign-off figures, release run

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
   IR drop, VDD / VSS (estimate)         0.442% (7.95 mV) / 0.435% (7.82 mV)
   DRC, LVS, antenna                     0 markers, clean, 0 nets
   die                                   2852.0 x 2458.34 um (7,011,186 um2)
   cell area, utilization                299,012 um2, 63.5%
   placed cells of the top's own         33,150
   wire length                           2,696,041 um
   power, workload at tt (estimate)      346.7 mW (303.2 mW in the engines
                                         and SRAMs, 14.0 mW clock)
   coverage, lines / branches            100% / 99.6%
   mutants caught, all / control         100% / 85%
   ===================================== =========================================

Every figure equals the top's rerun from its ECO in the first clean run's
build folder (``runs/clean_run_1.rst``). The worst setup path at ss is
``u_engine0/scan_out[1]`` to ``scan_out[1]`` (+1.101 ns), and the worst
register-to-register path is inside the ingest unit (+1.120 ns,
``drain_init[0]`` to ``drain_configure[12]``). The worst hold at ff is the
crossbar's south read data into ``u_engine2`` (+0.050 ns). The IR drop of the
two levels sums to 0.451% on VDD and 0.445% on VSS, against the 3% rail
budget, with each engine loaded with the 59.88 mW of its own run. The SRAM
paths, the power and the IR drop rest on the SRAM's typical-only model and
are estimates.

SRAM read ports and clock latency
=================================

``scripts/clock_report.tcl`` on the top's ``6_final.odb`` of this run, with
the flow's extraction (``6_final.spef``) and the constraints' corner-scaled
SRAM derate, gives the worst setup slack through each SRAM's read port. The
read port launches on the falling clock edge, so its capture register has
half a cycle, the specification's SRAM capture budget. Every port meets it
with more than 3 ns to spare at ss. These are estimates, since they rest on
the SRAM's typical-only model.

.. table:: Worst setup slack through each SRAM read port (``dout1``)

   ========== ========== ========== ==========================================
   SRAM       ss (ns)    ff (ns)    Endpoint at ss
   ========== ========== ========== ==========================================
   u_bank0    +3.286     +4.326     ``u_xbar.capture_data[31]``
   u_bank1    +4.038     +4.564     ``u_xbar.capture_data[35]``
   u_bank2    +3.659     +4.416     ``u_xbar.capture_data[95]``
   u_bank3    +3.827     +4.562     ``u_xbar.capture_data[96]``
   u_sb0      +3.805     +4.533     ``u_scheduler.capture_data0[31]``
   u_sb1      +3.761     +4.470     ``u_scheduler.capture_data1[31]``
   ========== ========== ========== ==========================================

The same script compares each SRAM clock pin at ss with the registers that
launch into its port and capture from it. Eleven of the twelve pins are
within 0.42 ns of their registers' mean. ``u_sb1.u_sram/clk0`` arrives
0.596 ns ahead of its registers' mean, a little over the 0.5 ns that the
tree aims at; sign-off timed every path through that port and each meets
setup and hold at every corner. The register
mean in this script, 5.713 ns at ss with the flow's extraction, differs from
sign-off's 5.823 ns, which uses sign-off's own extraction.

``make clock-latency`` (commit ``95d4622``, on this run's build) gives the
clock latency from ``clk`` to the top's earliest and latest sink, as the
timing model sees it:

.. code-block:: text

   latency: slow rise  internal 0  min  4.630  max  6.220 ns  sinks min 4.63 u_bank3.u_sram/clk1, max 6.22 u_xbar.north_wr_data_q[98]$_DFF_P_/CLK
   latency: slow rise  internal 1  min  4.630  max  6.390 ns  sinks min 4.63 u_bank3.u_sram/clk1, max 3.58 u_engine3/clk
   latency: typ  rise  internal 1  min  2.630  max  3.680 ns  sinks min 2.63 u_bank3.u_sram/clk1, max 2.07 u_engine3/clk
   latency: fast rise  internal 1  min  1.800  max  2.550 ns  sinks min 1.80 u_bank3.u_sram/clk1, max 1.43 u_engine3/clk

The top's timing models give 4.870 / 3.414 ns (min / max clock tree path)
at ss, 2.771 / 1.968 at tt and 1.899 / 1.360 at ff. Each maximum is the
latest sink's path only up to the engine's clock pin (3.58 ns at ss), without
the 2.80 ns inside the engine's view, and each figure is without the 5%
derate of the constraints: 3.414 x 1.05 = 3.58 and 4.870 x 0.95 = 4.63. That
is why the maximum lies below the minimum. The release's models are not
corrected; the integration notes give the measured range instead.

Flat timing and the project's checks
====================================

``scripts/flat_timing.py`` timed the top with the engine netlists and their
own extracted wires in both modes at ss and ff. Every figure is positive and
equals the first clean run's:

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

.. table:: Flat timing across each engine's edge, shift mode, in ns

   ============= ========== ========= ========== =========
   Instance      Setup, ss  Hold, ss  Setup, ff  Hold, ff
   ============= ========== ========= ========== =========
   ``u_engine0`` +25.082    +0.773    +28.100    +0.178
   ``u_engine1`` +25.246    +0.445    +28.181    +0.058
   ``u_engine2`` +24.717    +0.362    +28.002    +0.038
   ``u_engine3`` +24.065    +0.627    +27.810    +0.121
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
   scan: PASS, 24 chains of engine and top simulated in 206 s
   fourstate: PASS
   bank_latency: 17760 reads and 7200 stolen slots in build/verify/latency/solve_storm.events
   bank_latency: PASS, 20 pairs, every read 6 cycles from request to response register, readout slots 3 cycles after the request

.. table:: Bank read latency on ``tests/cases/solve_storm.snap.hex``

   ============ ===== ============== =================
   Requester    Bank  Reads          Latency (cycles)
   ============ ===== ============== =================
   engine 0, 1  0-3   704 each       6
   engine 2, 3  0-3   616 each       6
   readout      0-3   1,800 each     6 (slot 3 cycles after the request)
   ============ ===== ============== =================

The scan chains are the 16 engine chains of 1,327 flops and the four top
chains of 1,017. The two flops of the reset synchronizer are in no chain.

Hand-off views
==============

``make check-views`` on this run's views passed:

.. code-block:: text

   check_views: qrd_engine clk insertion delay at ss_100C_1v60 2.266 to 2.802 ns
   check_views: grinnell_qrd clk insertion delay at ss_100C_1v60 4.870 to 3.414 ns
   check_views: grinnell_qrd netlist supplies 205944 pins on VDD and VSS
   check_views:   level         mode   corner         setup ns   hold ns
   check_views:   qrd_engine    func   ss_100C_1v60      0.986     0.311
   check_views:   qrd_engine    func   ff_n40C_1v95      3.487     0.038
   check_views:   grinnell_qrd  func   ss_100C_1v60      1.036     0.360
   check_views:   grinnell_qrd  func   tt_025C_1v80      3.150     0.104
   check_views:   grinnell_qrd  func   ff_n40C_1v95      3.980     0.030
   check_views:   grinnell_qrd  shift  ss_100C_1v60     14.919     0.360
   check_views: PASS

The views' slack differs from sign-off's, since the delivered SPEF is the
flow's single extraction. The layout picture (``runs/top_final.png``, drawn
by ``scripts/unit_picture.py`` from this run's ``6_final.odb``) and the pin
map (``doc/pin_map.rst``, from this run's LEF) are byte for byte those of the
first clean run's rebuild.

What is open
============

- Four mutant survivors, each listed with its reason in ``signoff/pending``.
- The clock tree paths of the top's timing models (see above).
- The delivered SPEF is the flow's single extraction, not one per corner.
