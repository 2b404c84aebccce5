=====================================================
Release 1.1: global and detailed routing at plan E
=====================================================

Plan E's outlines (``runs/top_plan_1_1.rst``) had been taken through global
routing only, and there the engine had stopped. This record gives the flow
changes that take both levels through global routing at those outlines,
with the antenna repair moved before detailed routing, and what the first
runs with them gave. The engine figures come from the scratch build
``rc1`` (a clone of ``4dee354`` built by ``make signoff NUM_CORES=11``; its
engine stages up to the clock tree were taken over from an earlier scratch
build of the same inputs). The top figures come from a scratch copy of the
tree with the engine's placement abstract of plan E (the engine's ports at
their earlier places), driven by the flow's own targets with seven threads
at a lower priority beside ``rc1``.

Engine ports
============

At plan E's width (497.26 um) the pin placer put the engine's 157 north
ports at the flow's minimum of two tracks, and 47 of its 156 signal pins in the last 47 um
of the edge, where the context slots' elements 6 and 7 sit. The first global
route then ended with 112 of overflow in 13 gcells, 11 of them between
x = 450 and 500 um in the top 50 um (GRT-0116). With a minimum of four
tracks and 10 um kept free at each corner (``PLACE_PINS_ARGS``) the ports
spread along the edge:

.. table:: Signal pins on the engine's north edge, by stretch of the edge (x from the west corner)

   ================ ====================== ======================
   x (um)           two tracks (before)    four tracks (after)
   ================ ====================== ======================
   0 to 125         44                     61
   125 to 200       20                     3
   200 to 275       38                     38
   275 to 400       2                      6
   400 to 450       5                      27
   450 to 497       47                     21
   ================ ====================== ======================

The first global route then has no overflow (usage 59.74%, against 60.49%
with 112 of overflow before).

Repair after global route
=========================

With the first route clean, the flow's own reroute after its antenna repair
(720 diodes) stopped on congestion (GRT-0232) in the same corner. The
flow's reroutes after repair do not allow congestion, and the antenna
repair takes a flag of its own (``repair_antennas -allow_congestion``): at
the top, the same repair stopped on GRT-0232 after 3,384 diodes although
the reroutes before it allowed congestion. Both levels now skip the flow's
repair after global route and run it in ``flow/grt_repair.tcl``, whose
reroutes allow congestion, followed by ``flow/antenna_hook.tcl``, whose
antenna repair now does too (five rounds, a ratio margin of 30%).

The top's antenna repair had been left to the detailed router since
release 1.0 (three rounds, 108 minutes in the release 1.0.1 run). It now
runs at global route, and the detailed route keeps one round of its own
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``).

.. table:: Antenna repair at global route (violations with the 30% margin)

   ================ ============================== ============================
   Round            qrd_engine                     grinnell_qrd
   ================ ============================== ============================
   1                409, jumpers 333, 1,638 diodes 1,565, jumpers 891, 3,384 diodes
   2                137, jumpers 118, 390 diodes   281, jumpers 153, 1,003 diodes
   3                37, jumpers 33, 149 diodes     98, jumpers 72, 546 diodes
   4                20, 58 diodes                  57, jumpers 45, 272 diodes
   5                10, 32 diodes                  33, jumpers 27, 163 diodes
   in all           128 jumpers, 2,267 diodes      1,268 jumpers, 5,368 diodes
   left, no margin  3 pins on 2 nets               7 pins on 7 nets
   stage time       8.8 min (11 threads)           22.1 min (7 threads)
   ================ ============================== ============================

"jumpers N" gives the violations left after that round's jumpers. Without
the margin, the report after the repair (``grt_antennas_margin.log``, read by
``scripts/antenna_pins.py``) names 3 engine pins and 7 top pins (4 cell
inputs, 3 SRAM inputs), against 1,030 at the top before.

After global route the engine's worst setup at ss is -0.089 ns, on 25 paths
from ``scan_en`` to the context slots' clock gates, which the flow times at
the functional period because it leaves ``scan_en`` free (the ECO gives
them three periods, and sign-off holds ``scan_en`` at 0 in func and shifts
at 40 ns); hold is +0.377 ns at ss and +0.042 ns at ff.

Engine: diodes at global route
==============================

In ``rc1`` the engine's global route stage passed in 8.8 minutes, but its
detailed route did not converge. Its iterations took 10 to 24 minutes
each at eleven threads, and the violations went 26,819, 18,417, 17,575,
7,169, 4,492, 3,619, 3,218, 3,063: after about 115 minutes 3,063 were
left, 88% of them met1 and met2 shorts and spacing, in one spot under the
north edge (x = 420 to 470 um, y = 930 to 990 um), among the context slots'
value registers, their write logic and the slots' gated clock leaves. The
run was stopped there; the release 1.0.1 engine routed in 72.9 minutes in
all.

The global route that the detailed router got was not clean. The repair's
reroutes allow congestion now, so an overflow after them no longer stops
the stage. A fresh global route (``global_route -allow_congestion`` with
the engine's layer adjustments, three threads) of each database gives:

.. table:: Fresh global route of the engine's placement, overflow by layer

   ======================================== ===== ===== ===== ===== =======
   Database                                 met1  met2  met3  met4  total
   ======================================== ===== ===== ===== ===== =======
   after the clock tree                     0     0     0     0     0
   after global route, 2,267 diodes (30%)   9     28    230   345   612
   same, antenna margin 10%, 1,183 diodes   9     14    124   336   483
   same, jumpers only, no diodes            0     0     0     0     0
   ======================================== ===== ===== ===== ===== =======

The diodes, placed beside the gates that break the rule and legalized into
the full band under the north edge, make the band overflow; the flow's own
reroute had reported it as GRT-0232. The engine therefore repairs antennas
at global route with jumpers only (five rounds at the 30% margin: 409
violations, 333 after the jumpers), and its detailed route puts in the
diodes in its own rounds (five at most). Without the margin, 218 pins
on 197 nets still break the rule after global route, 110 of them
``sdfxtp_1`` inputs on nets that repair buffered, on met3 and met4.

A repair that caps wires at 250 um (``repair_design -max_wire_length 250``
at global route) added 885 buffers on 666 nets and took the violations
with the margin only from 409 to 343 (248 after jumpers): the rule breaks
on nets of a few hundred microns, and wire length is not its main lever
here. That cap is not used.

Engine: detailed route with jumpers only
========================================

The global route with jumpers only was run again in ``rc2``, a clone of
``d207146`` built by ``make signoff NUM_CORES=11`` (its engine stages up to
the clock tree taken over from ``rc1``, whose inputs to them were the same),
and gave the same database as the experiment, to the checksum that the
flow's log prints (``688ae0dd0cf593c6ac63``), with eleven threads as with
seven. The experiment's detailed route (``do-5_2_route``, eleven threads)
then gave:

* the first route, 47.1 minutes (2,824 s), in 14 passes: 22,711, 14,547,
  13,096, 3,539, 779, 304, 241, 116, 71, 69, 26, 2, 2 and no violations;
* 213 antenna violations after it, against 37 in the scratch run at the
  434.70 um outline, whose global route had put in diodes;
* the first antenna round put in 729 diodes, and its route went 12,723,
  5,425, 4,551, 1,729, 971, 604, 454, 369 and 341 in its first nine passes
  (47 minutes), when this was written; the run was then stopped with the
  session.

So moving the diodes from global to detailed routing takes the stall out of
the first route, but the antenna round converges slowly. The likely cause is the band under the
north edge, where the context slots' registers and their write logic sit
at 74 to 88% cell density in 50 um squares, against 64% for the whole
engine, and where many of the nets that break the antenna rule end (118 of
the 218 pins after global route are flop inputs); where the antenna round's
violations lie was not looked at. What to do about it is open: ports moved
off the north edge, a lower density in that band, or repair of those nets
by buffers.

ECO
===

The ECO holds each port net and the cells on it. On the engine at an outline
of 434.70 um it stopped with RSZ-3006: repair wanted a buffer in front of
the loads of an inner net, one of which was a held port buffer driving an
output. A cell that drives an output port is now held by its master only,
put back after each repair (``flow/eco_timing.tcl``). Rerun on that
database, the ECO's repair passed (122 such cells, none changed by repair)
and went on to route 825 nets; that run was then stopped.

Top: detailed route
===================

The top's detailed route on that global route (``do-5_2_route``, seven
threads at a lower priority beside ``rc1``'s engine route with eleven) took
53.9 minutes in all:

* the first route, 36.3 minutes, from 27,197 violations at its first pass
  to none;
* the check after it found 184 antenna violations, and the route's one
  round put in 699 diodes and routed again, about 17 minutes;
* 21 pins on 21 nets then still broke the rule (``drt_antennas.log``, read
  by ``scripts/antenna_pins.py``): 15 cell inputs, 5 SRAM inputs and one
  engine input (``disp_beat``). The ECO buffers the macro pins among them
  and repairs the rest.

In the release 1.0.1 run the same stage took 108.2 minutes with eleven
threads, most of it in three antenna rounds after the first route, which
had found 996 antenna violations; they put in about 4,500 diodes.

Engine: a full run
==================

``make signoff NUM_CORES=11`` from an empty build folder on the tree of
``32ed039`` (its engine inputs are those of ``49d973e``; the run was started
with the Makefile change of ``32ed039`` in the working tree and the
documents committed while it ran). This machine ran the stages before
routing faster than the one of the earlier runs: global route 4.7 minutes
against 8.8, to the same 213 antenna violations after the first route.

.. table:: The engine's detailed route, by call of the router (elapsed time from the router's log)

   ======================= ============= ========== ======================
   Call                    Antenna pins  Diodes     Elapsed (min)
                           before it     put in
   ======================= ============= ========== ======================
   first route             -             -          22.0
   round 1                 213           729        42.3
   round 2                 32            129        42.2
   round 3                 17            64         12.8
   round 4                 6             27         14.5
   round 5                 2             4          1.8
   route stage in all                               143.5
   ======================= ============= ========== ======================

One pin still broke the rule after the fifth round, and the ECO
(28.4 minutes) repaired it. Every round routes the whole engine again: the
first pass of round 1 had 10,951 violations for 729 diodes, of which the
placer moved 162 cells. Rounds 1 and 2 used 2 h 11 min of CPU in 42 minutes
each, about three threads of the eleven, because their last passes work on
one spot.

That spot is the same in the first route and in the rounds: of the 26
violations left after the first route's tenth pass, 22 lay in the square
x = 400 to 450 um, y = 850 to 900 um, and of the 604 after round 1's fifth
pass, 333 lay in x = 400 to 450 um, y = 800 to 900 um (the router's
``5_route_drc.rpt-5`` and ``-10`` reports, binned by 50 um). After global
route that box (50 x 100 um) holds 314 cells at 84% cell density: 60
``sdfxtp``, 45 ``clkbuf`` of the clock tree, 25 ``sdlclkp`` clock gates
of the four context slots, and their gate logic; the root buffers of every
slot's gated clocks are among them. The band under the north edge is dense
too (the top 150 um holds 35,579 um2 of ``sdfxtp`` in about 75,000 um2 after
placement, and 58 to 93% cell density in 50 um squares after the clock
tree), but the router's last passes did not work there.

Placement at a lower target density does not thin either: at
``PLACE_DENSITY_LB_ADDON`` 0.10 and 0.05 (target 0.61 and 0.59 against 0.67)
the top 150 um still had squares of 100% (0.10) and 95% (0.05) after the
clock tree, against 93%.
A placement blockage with a maximum density of 50% over the top 150 um
(``create_blockage -max_density``) kept global placement there at 30 to 46%,
but moved the dense rows to the 50 um below, and detailed placement then
failed (DPL-0036), since it treats the blockage as full.

Top: the full run
=================

The top of the same build, taken on from its clock tree after the change of
``ceb6b4b`` (the top's stages before global routing were marked as built,
since the change touches only its global route hook):

* global route, 29.3 minutes with eleven threads: a first route with 214 of
  overflow in the flow's count (the congestion report names four gcells one
  track over), then repair, and antenna repair in five rounds at the 30%
  margin: 1,688 violations to 20, with 5,454 diodes. The run before the
  change had stopped on GRT-0116 in the flow's incremental reroute after
  power recovery;
* detailed route, 20.8 minutes in all (108.2 in release 1.0.1): the first
  route 13.8 minutes, from 22,631 violations at its first pass to none in
  eight passes; 219 antenna violations after it; one round of 742 diodes,
  4.5 minutes to none in eight passes. 28 pins on 25 nets still break the
  rule (``drt_antennas.log``, read by ``scripts/antenna_pins.py``): 23 cell
  inputs and 5 SRAM inputs, left to the ECO;
* the ECO stopped: its 21 net splits and the SRAM input buffers went in,
  the first repair and legalization passed, and legalization moved three
  new cells more than 20 um, so the ECO repaired again on placement
  estimates. That repair found one setup miss, -0.738 ns at
  ``u_engine3/scan_in[3]``, and stopped in its first move with GRT-0703 ("No
  segment was found in the routing that connects to the pin position",
  ``flow/eco.tcl`` line 259, in ``repair_timing_helper``), inside the
  incremental global route that the ECO opens before its repairs. The
  release 1.0.1 run's ECO ended after its first legalization pass. In a
  scratch copy of the build, ending the incremental global route and
  starting it again before that repair pass stopped on the same error, so
  state left from the earlier changes is not the cause; the net and the
  move that the router could not follow were not found.
