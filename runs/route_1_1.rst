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

Top: the ECO's second repair pass
=================================

Probes on a scratch copy of the same build, each loading the routed top
(``5_3_fillcell``) with its extracted wires and starting a repair at once:

.. table:: First repair on the routed top, by session set-up

   ===================================== ===========================================
   set-up                                result
   ===================================== ===========================================
   incremental global route, extracted   stopped with RSZ-0074 ("found route to 1
   wires                                 pins, expected 3") on
                                         ``u_backsub.a_data[20]``, a net with no
                                         diode that no ECO step had touched
   incremental global route, placement   passed (setup -0.738 to +0.095 ns in 4
   estimates                             resizes, 5 hold buffers)
   placement estimates, no incremental   the session crashed (signal 11)
   global route
   ===================================== ===========================================

So in the session of its incremental global route the resizer builds buffer
trees from global routes that miss pins of untouched nets: the first pass
meets that as warnings (RSZ-0075, "makeBufferedNet failed", for 15 drivers),
and the pass after legalization stopped on it (GRT-0703). The top's ECO now
repairs only slews and loads after legalization has moved new cells
(``QRD_ECO_MOVED_SETUP = 0``), and leaves their timing to its next round,
which extracts the routed wires again. The engine keeps its second pass.

Run again on the same routed top with that change (from ``5_3_fillcell``,
eleven threads), the ECO's first round passed: 21 long nets split, 54 cells
added, 164 nets rerouted; on its extracted wires setup went from -1.036 to
-0.232 ns (ss) and the slew and capacitance misses from 117 to 54, and no
antenna net was left. The run was stopped in its second round, for the
clock nets below.

Top: congestion
===============

The misses left after that round were the clock's: 1.98 ns of slew (ss) at
``clk_engine_east_1/A``, at the end of a trunk net of 539 um between two
``clkbuf_16`` (1.00 ns is the limit), and 1.07 to 1.28 ns on the clock tree
of back-substitution. The net's extracted capacitance was 0.98 pF, and its
global route guide ran 2.9 mm, from the north spine over the north macro
row, down the west side of the engine band and back. The global router had
cleared its overflow by detours.

Probes of the first global route (the flow's arguments, four or eight
threads) on the clock tree of the keep-out change below. "Extra passes" are
the router's iterations to remove overflow; the clock excess is the guides'
length over the nets' half perimeters, for every clock net with two pins or
more (the Steiner share of nets with many pins included):

.. table:: First global route of the top, by layer reserve and outline

   =========================== ========= ======== ========== ============= ===============================
   met1 / met2 reserve, spines overflow  extra    wire (m)   clock excess  ``clk_engine_east_0_clk``
                                                  passes                   (um; half perimeter 539)
   =========================== ========= ======== ========== ============= ===============================
   0.45 / 0.25, 130 / 260 um   30,600    none     3.00       not read      not read
   0.45 / 0.25, 130 / 260 um   1,579     5        3.23       not read      not read
   0.45 / 0.25, 130 / 260 um   215       30       3.85       58.6 mm       2,919
   0.30 / 0.15, 130 / 260 um   0         13       3.11       43.8 mm       1,021
   0.20 / 0.10, 130 / 260 um   0         6        3.06       42.3 mm       925
   0.20 / 0.10, 170 / 330 um   0         3        2.82       40.2 mm       787
   0.20 / 0.10, 200 / 400 um   0         4        2.79       40.7 mm       800
   =========================== ========= ======== ========== ============= ===============================

(The first two rows stop the router after none and five extra passes.)
Clock layers of met4 and met5 alone (``set_routing_layers -clock``) put
2,909 of overflow on met5, since the leaf nets, which reach the registers'
clock pins, go there too, and the router counts every net with a clock pin
as a clock net, whatever its type in the database.

The top now keeps a fifth of met1 and a tenth of met2 for pin access, as
the kit's default does on every layer, and its spines are 40 um (south) and
70 um (north) taller: the die is 2,402.58 x 2,479.04 um (5,956,092 um2,
4.7% more than 5,690,847 um2 and 15.0% less than release 1.0.1's 7,011,186
um2). The engine's outline does not change. The taller spines, rather than
the reserve alone, since they halve the router's extra passes and take 8%
off the wire; the tallest pair gains nothing more.

Top: the ECO's detailed route
=============================

On the top routed at the taller spines, the ECO's first round (40 long nets
split, 6 SRAM input buffers, 52 cells added, 103 nets unrouted) stopped in
its detailed route with DRT-1231: "Pin
``u_ingest.drain_init[5]$_DFF_PN0_/RESET_B`` does not have access point".
That register's reset net (``net7688``, 26 pins) was not among the nets the
ECO unrouted, and its neighbours in the row were those of the routed top.
Probes, each a detailed route in a session of its own:

.. table:: Detailed routes of the reset pin's neighbourhood

   ==================================================== ======================
   database and change                                  result
   ==================================================== ======================
   the routed top, ``net7688`` unrouted                 routed
   the routed top without fillers, ``net7688`` unrouted routed
   the routed top, 39 nets of the register and its      routed
   neighbours within 3 um unrouted
   the ECO's database just before its detailed route   DRT-1231 on the same
                                                        pin
   the same, with fillers placed                        DRT-1231 on the same
                                                        pin
   ==================================================== ======================

So the router stops on a pin of a net that it found routed at the start and
later rips up beside the ECO's new wires, and routes it when the net is
unrouted from the start. A second detailed route in the session that
stopped is no remedy: it began with 1,643 violations, its own first
attempt's leftovers, and kept them. Keeping the ECO's moved cells a site
from their neighbours did not help either (the same pin stopped the
route). The ECO stage now runs a round again when its detailed route stops
so, with the nets of the pins that the log names unrouted too
(``flow/stage.py``, ``SOURCE.reroute``; at most three times).

Top: the ECO's net splits
=========================

With the retry above, the ECO's rounds ran through, but the slew misses did
not fall: 73 on the routed top, 58 after the first round and 54 after the
second, nearly all at antenna diodes on nets that the ECO had split. On
``net8158`` (a ``buf_12`` in the south spine, its far load in the channel
between the third and fourth engines) the 12 diodes read 1.24 ns before the
first split, 1.14 ns after it and 1.28 ns after the second; ``net10993``,
the first half of another split net, had 11 diodes, 0.319 pF and about
2 kohm in its extraction, and 1.43 ns at its diodes. The split gave the
buffer the far loads but left the diodes, which the route's antenna repair
had put beside those loads, on the first half, so its wire stayed as long
as before. The third round was stopped. A split now takes the far diodes
with the far loads (``flow/eco.tcl``), and the ECO ran again from the
routed top.

Top: clock slew
===============

Run again with the diodes taken along, the ECO closed in one round (40
long nets split; setup +0.389 ns at ss, hold +0.053 ns at ff, no slew,
load or antenna miss), but the top's sign-off failed its clock slew at tt:
179.8 ps at ``u_backsub.g_row[0].row_re[30]$_DFF_P_/CLK``, 26 of 4,070
register clock pins over 150 ps. All 26 hang on seven nets of the tree
builder for back-substitution's clocks, six of them the rows' accumulator
clocks: 7 to 9 sinks across 575 to 704 um from a ``clkbuf_16``
(``clknet_3_1_0_u_backsub.g_row[0].acc_clk``: 704 um). The ECO now splits
the tree builder's nets whose sinks lie 300 um or more from their driver
with a ``clkbuf_16`` halfway (``QRD_ECO_CLOCK_SPAN``): 16 nets on this top.

Top: the full run at the taller spines
======================================

The top from its floorplan, in the build of ``32ed039`` with its engine,
eleven threads (the engine's stages marked built, since none of the changes
reach it):

.. table:: Stages of the top

   ================= =========== ==============================================
   stage             minutes     notes
   ================= =========== ==============================================
   floorplan         0.8
   global placement  10.6
   placement         2.0         the keep-out step moved one cell
   clock tree        1.7
   global route      3.5         no overflow, 2.82 m; 1,458 antenna violations
                                 to 5 nets in the repair's rounds
   detailed route    20.2        first route to no violations, 691 diodes in
                                 its antenna round, 37 pins on 34 nets left
                                 for the ECO
   ECO               21.1        round 1 twice (DRT-1231 on the same reset
                                 pin, then routed with its net unrouted): 40
                                 long nets and 16 clock nets split, setup
                                 +0.163 ns, hold -0.044 ns (ff); round 2:
                                 hold +0.055 ns, no miss
   finish            2.5
   ================= =========== ==============================================

Sign-off of the top (``signoff run signoff/grinnell_qrd.toml --record``):
SIGNOFF PASS, 30 checks, with setup +0.163 ns (ss), hold +0.054 ns (ff),
clock slew 128.2 ps (tt), port skew 0.124 ns, IR drop 0.36%, 2,369,360 um
of wire, 31,493 placed cells, DRC, LVS and antenna clean. Release 1.0.1's
top had 2,696,041 um of wire and +1.101 ns of setup.

Both levels: the hand-off views
===============================

``make check-views NUM_CORES=8`` on the hand-off views that ``make
signoff`` wrote in the same build folder (commit ``98c6a0f``'s layouts,
checked on ``eeaee04``, which changes only documents) passed. Excerpt of its
output, worst slack in ns from the views against that build's sign-off
reports:

.. table:: Views against sign-off

   ============= ====== ============== ======== ======== ======== ======== =====
   level         mode   corner         setup    sign-off hold     sign-off bound
   ============= ====== ============== ======== ======== ======== ======== =====
   qrd_engine    func   ss_100C_1v60   0.580    0.580    0.376    0.376    0.242
   qrd_engine    func   tt_025C_1v80   3.022    3.028    0.124    0.124    0.242
   qrd_engine    func   ff_n40C_1v95   3.547    3.561    0.053    0.053    0.242
   qrd_engine    shift  ss_100C_1v60   28.460   28.460   0.376    0.376    0.800
   qrd_engine    shift  tt_025C_1v80   30.902   30.908   0.124    0.124    0.800
   qrd_engine    shift  ff_n40C_1v95   31.427   31.441   0.053    0.053    0.800
   grinnell_qrd  func   ss_100C_1v60   0.163    0.163    0.282    0.282    0.242
   grinnell_qrd  func   tt_025C_1v80   3.374    3.388    0.102    0.125    0.242
   grinnell_qrd  func   ff_n40C_1v95   4.219    4.176    0.033    0.054    0.242
   grinnell_qrd  shift  ss_100C_1v60   15.260   15.262   0.336    0.342    0.800
   grinnell_qrd  shift  tt_025C_1v80   17.349   17.353   0.102    0.125    0.800
   grinnell_qrd  shift  ff_n40C_1v95   18.218   18.215   0.033    0.054    0.800
   ============= ====== ============== ======== ======== ======== ======== =====

The largest difference is the top's hold at tt and ff, where the views read
21 to 23 ps less than sign-off. The 24 clock tree paths of each level's six
models equalled ``make clock-latency``'s measure at every mode and corner
(the engine 2.274 to 3.037 ns at ss, the top 4.740 to 6.412 ns). Port by
port, every model agreed with its netlist within the 20 ps bound: the
largest differences were +19.1 ps at the top (shift, ff,
``m_axis_wgt_tlast`` hold) and -1.8 ps at the engine (func, ss,
``disp_k[0]`` setup). The check took under three minutes; the clock latency
stages were up to date by content.
