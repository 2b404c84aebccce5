===================================================
grinnell-qrd: hand-off views by mode and corner
===================================================

Release 1.0's timing models were written with ``scan_en`` and ``test_mode``
free, at the functional period, with no derate in their arcs, and the top's
clock tree paths left out the engines' insertion delay. Its SPEF was the
flow's single extraction. Commit ``6db98be`` writes one SPEF for each corner
and six models for each level, and extends ``make check-views`` to time the
views against release 1.0's sign-off and to validate each model port by port
in a harness. This record gives what those views and checks showed, and how
far the release 1.0.1 run got.

What ``write_timing_model`` does
================================

Models written from the engine's placed database, timed in a harness against
the same netlist and parasitics, showed four faults of OpenSTA's
``write_timing_model``. Each was seen by writing the model again with the
setting changed:

* It leaves out every derate. Its arcs were identical with the constraints'
  5% derates and with all derates at 1.0. Its setup arcs are thus
  optimistic by about 5% of the data path and of the capture clock latency
  (0.19 ns at ss on ``disp_data[18]``), and so are its hold arcs.
* Its output arcs depend on the outputs' load of the constraints (20 fF)
  in a way that a harness under the same constraints does not repeat. With
  that load in place while the model was written, every output arc in the
  harness was about 0.2 ns off the netlist. Moving the tables' load index by
  the load put them 0.22 ns off the other way. With the load taken off
  before the parasitics are read, the arc of ``disp_taken_bank[0]`` at no
  load fell from 4.192 to 4.020 ns, and on the routed engine every output
  then matched the netlist within 2 ps.
* It writes its arcs for an ideal edge at ``clk``. Driven by the
  ``sky130_fd_sc_hd__buf_2`` that the budgets assume (92 ps of slew at ss),
  the engine's port buffer is 42 ps slower, so every output arc was 42 ps
  early and every output hold 39 ps late.
* Each output gets one delay arc, from its slowest path, and a second timing
  group between the same pins is not used by OpenSTA for the fast path.

The hand-off stage therefore writes each model with the outputs' load taken
off and each input at its driver's slew, and replaces its setup and hold arcs
and its clock tree paths with those that the same session measures with the
derates applied (``scripts/handoff_models.tcl``). The delay arcs stay nominal,
so that the derates of the level above apply to them as to any cell. The
remaining single delay arc for each output is reported by ``make
check-views`` as the spread between each output's slowest and fastest path.

The release 1.0.1 run
=====================

``make signoff NUM_CORES=11`` was started on ``6db98be`` in a fresh clone
with an empty build folder. The engine's stages took longer than in
release 1.0 (detailed route 82 minutes against 44.7), and their results were
the same: the ECO again started from 574 slew misses and ended with setup
+0.550 ns and hold +0.310 / +0.049 ns (ss / ff) on the kit's extraction:

.. code-block:: text

   eco: 5_4_eco slow  setup WNS    0.550 TNS     0.000  hold WNS    0.310 TNS     0.000 ns
   eco: 5_4_eco fast  setup WNS    3.249 TNS     0.000  hold WNS    0.049 TNS     0.000 ns
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 0 antenna nets

The engine's sign-off in the same run gave SIGNOFF PASS with 29 checks
passed, and its record check passed, so every recorded engine figure
(setup +0.550 ns, hold +0.049 ns, power 59.88 mW) came out as in release
1.0. At that pace the top's build would have ended after the session's
time, so the run was stopped in the top's global placement. The release
1.0.1 run is still to be made. What follows is from the engine of this run.

Engine views
============

The engine's hand-off stage wrote every view on the routed database in
about two minutes. ``make clock-latency`` and then ``scripts/check_views.py
--levels qrd_engine`` on those views passed:

.. table:: Engine views against release 1.0's sign-off (ns)

   ====== ============ ======= ========= ====== ========= =====
   Mode   Corner       Setup   Sign-off  Hold   Sign-off  Bound
   ====== ============ ======= ========= ====== ========= =====
   func   ss_100C_1v60 0.550   0.550     0.316  0.318     0.242
   func   tt_025C_1v80 2.986   2.997     0.121  0.121     0.242
   func   ff_n40C_1v95 3.563   3.562     0.049  0.049     0.242
   shift  ss_100C_1v60 28.430  28.430    0.316  0.318     0.800
   shift  tt_025C_1v80 30.866  30.877    0.121  0.121     0.800
   shift  ff_n40C_1v95 31.443  31.442    0.049  0.049     0.800
   ====== ============ ======= ========= ====== ========= =====

Every clock tree path equalled the latency report, for example 2.248 to
3.059 ns at ss and 0.854 to 1.135 ns at ff (rising edge, func). Of the 2,862
port comparisons (setup and hold at every port but ``clk``, in both modes at
three corners), the largest difference between model and netlist was 1.9 ps.

Release 1.0's views under the new checks
========================================

Release 1.0's hand-off stage (commit ``c0bb84a``) was run on the same engine
database, which reproduced release 1.0's engine views. Release 1.0's own
``make check-views`` on them gave the same slack as in release 1.0 (setup
+0.986 ns at ss, hold +0.038 ns at ff, func). ``scripts/check_views.py
--names 1.0`` with the latency report of this run failed, with 22 of 24
clock tree paths and 2,119 of 2,862 port comparisons out of bounds:

.. code-block:: text

   check_views: qrd_engine func ss_100C_1v60 clock tree path max rise 2.802 ns, measured 3.059 ns, MISS
   check_views: qrd_engine func ss_100C_1v60 clock tree path min fall 2.252 ns, measured 2.209 ns, MISS
   check_views:   qrd_engine    func   ss_100C_1v60      0.986     0.550     0.311     0.318   0.242  MISS
   qrd_engine    func   ss_100C_1v60  rst_n                      setup    2.9047    1.4478   -1.4569  MISS
   qrd_engine    func   ss_100C_1v60  rst_n                      hold     0.5677    0.7787   +0.2110  MISS
   qrd_engine    func   ss_100C_1v60  disp_valid                 hold     0.4913    0.6478   +0.1565  MISS

The ``rst_n`` setup arc is the test-mode path: with ``test_mode`` free when
the model was written, ``rst_n`` reaches every flop's reset through the
bypass, and the functional model keeps that arc, 1.46 ns tighter than the
functional netlist. The hold differences of 0.1 to 0.2 ns on every input are
the missing derates.

Cause of the differences in release 1.0's check
===============================================

Release 1.0's ``make check-views`` gave the engine's functional setup at ss
as +0.986 ns, against sign-off's +0.550 ns. The same session with this
release's slow SPEF gives +0.550 ns. The cause is the SPEF: release 1.0
delivered the flow's final extraction, made with the platform's own rules
(``rcx_patterns.rules``) and no contact resistance, while sign-off extracts
ss with the PDK's maximum rules and the PDK's contact resistances, as the
hand-off stage now does.

The top's hold at ff (+0.030 ns against sign-off's +0.050 ns) could not be
traced this session, since the top's views were not rebuilt. The delivered
SDC holds the SRAM derate of ss and ff at every corner (``grinnell_qrd.sdc``
is read with no corner), so its check derate on the SRAM pins at ff is the
ss factor, not sign-off's 1.10. That would give a smaller hold slack at an
SRAM pin. It is the first thing to check in the release run.

Top views on a stand-in
=======================

The top's hand-off stage and checks ran on a stand-in: the top placed and
globally routed on the engine's placement abstract, with parasitics
estimated from placement in place of an extraction. Every view was written
and loaded. Model against netlist, every port lay within 20 ps but two
kinds:

* ``m_axis_wgt_tlast`` hold, 78 ps late in the model at ss. Its paths spread
  by 137 ps, and ``make check-views`` names that cause for it.
* ``scan_out``, up to 19.7 ps. At ``scan_out[3]`` with nominal delays, the
  model and the netlist agree at no load, but the model rises 0.98 ns per pF
  of load and the netlist 1.71 ns per pF, because the model adds the load at
  the output's driver and leaves out the long wire's resistance behind it.
  At the budgets' 20 fF that is about 15 ps.

Two attempts to correct the output tables from arrivals timed in the
model's session, and one that kept the load and moved the tables' load
index, made the differences larger (up to 0.35 ns), and all three were
taken out. The ``scan_out`` difference is open until the release run shows it on
the routed top.

Gate-level reset
================

``scripts/reset_bypass.py`` (in ``make -f scan.mk scan``) ran in Icarus
Verilog on the engine's placed database (PASS in 20 s; every one of the 41
reset pins followed ``rst_n`` before the next edge, dispatch beat 0 was taken
at the first edge after the release, and the 44 words written matched the
model) and on the top's globally routed stand-in (PASS in 13.7 minutes,
first header taken at edge 2 after the release, the weights of the first 8
contexts of ``gain_carry`` matched). With ``test_mode`` low, both failed as
they must (40 of 41 and 1,026 of 1,028 reset pins not released in time).
The final netlists were not simulated this session.

Icarus 13 gives ``$isunknown`` as 1 for a concatenation or a computed memory
word even when every bit is known, so the benches test ``^x === 1'bx``
instead. Verilator turns the PDK's flop primitives into blocking assignments
and ignores their unit delay, so a flop's new output can reach the next flop
on the same edge: two ``dfxtp_1`` flops with an inverter between them show
it. The reset script builds Verilator runs with its own flop models, and
runs Icarus by default.
