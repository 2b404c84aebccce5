==================================
grinnell_qrd: the plan of release 1.1
==================================

The engine of release 1.1 is 11.6% smaller at its outline. The first plan
gave it the width at which four engines, the ingest and a back-substitution
slot of 140 um fill exactly the width of the macro rows (434.70 um), so that
the die shrinks to the rows' width. Three plans were then taken through
global routing in scratch copies of the tree (``make top-grt
ENGINE_VIEW=abstract_place``, four threads each), with the engine's
placement abstract. That abstract has no clock tree inside the engine, so
the hold figures below do not measure hold at the engine pins.

Measured use of the release 1.0.1 top
=====================================

``scripts/region_use.py`` on the routed release 1.0.1 top gives the share of
each region's area in standard cells and of each layer's tracks in routed
wire:

.. table:: Release 1.0.1, routed

   ======================== ======= ====== ====== ====== ====== ======
   Region                   Cells   met1   met2   met3   met4   met5
   ======================== ======= ====== ====== ====== ====== ======
   south spine (260 um)     5.8%    12.2%  7.5%   9.3%   1.0%   1.3%
   north spine (260 um)     26.1%   28.8%  25.2%  36.9%  5.8%   9.9%
   corner east of the north 20.3%   13.8%  15.7%  14.3%  1.7%   2.7%
   row, 600 x 713 um
   ======================== ======= ====== ====== ====== ====== ======

Back-substitution's registers spanned x 1379 to 2843 and y 1745 to 2142:
the placer, led by the crossbar's readout register that the flow seeds east
of the north row, had put the unit in that corner and the north spine
beside it. The band's own east end carries a soft blockage, and the plan's
back-substitution slot there held none of it.

Plans
=====

.. table:: Plans at placement, clock tree and global route (slow corner)

   ============================ ============= ============= ============= =============
   Figure                       Release       A             B             E
                                1.0.1
   ============================ ============= ============= ============= =============
   engine (um)                  585.12 x      434.70 x      434.70 x      497.26 x
                                1017.28       1210.40       1210.40       1055.36
   spines south / north (um)    260 / 260     260 / 260     130 / 260     130 / 260
   corner east of the rows      none, band    none          none          150 um
                                is wider
   die (um)                     2852.00 x     2252.16 x     2252.16 x     2402.58 x
                                2458.34       2651.54       2520.44       2368.64
   die area (um2)               7,011,186     5,971,692     5,676,434     5,690,847
   setup WNS, placement         +1.548 ns     -1.277 ns     -0.283 ns     +1.389 ns
   setup WNS, clock tree        +0.900 ns     -0.456 ns     +0.020 ns     -0.174 ns
   global route overflow        0             stopped       6,761         0
   routing demand, usage        386,008, 20%  -             485,125, 39%  389,536, 31%
   ============================ ============= ============= ============= =============

In plans A and B nothing was left east of the macro rows, and
back-substitution spread over both spines (plan A: x 592 to 2164, y 477 to
2188). Its accumulator then missed the period at placement (98 endpoints
in plan A) and its wires added a quarter to the routing demand. Plan A's
global route was stopped after nine iterations, with 13,404 congested grid
cells at the fifth; plan B's ended with 6,761 of overflow, mostly in the
upper engine band and the north spine.

Plan E leaves a corner of 150 um east of both rows. The engines lose 80 um
of band width each, so they grow to 497.26 um and lose 155 um of height,
and the south spine gets 130 um by its measured use. Back-substitution went
back to the corner and the north spine (x 581 to 2395, y 1674 to 2107),
the routing demand came back to the release's, and global routing finished
with no overflow. Its three setup misses after the clock tree run from
``test_mode`` into engine pins, in the flow's own mode, which leaves
``test_mode`` free. Its die is 18.8% smaller than release 1.0.1's, and
about the same as plan B's.

The flow takes plan E (``flow/grinnell_qrd/outline.py``), and the
specification gives its derivation (Sizes and margins, Outlines) and its
bands (Floorplan).

Open after these runs
=====================

Plan E's global route stage did not finish. After its first route, with no
overflow, the flow's repair put in 481 slew buffers and resized 1,333 cells,
and the reroute of the nets it changed stopped on congestion:

.. code-block:: text

   [INFO RSZ-0038] Inserted 481 buffers in 380 nets.
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The flow allows congestion in the first route (``-allow_congestion``) but
cannot pass it to that reroute. The top now runs that repair in a hook of its
own (``flow/grinnell_qrd/grt_repair.tcl``, with ``SKIP_INCREMENTAL_REPAIR =
1``), which does the same steps and lets both reroutes allow congestion too.
Run again from plan E's clock tree, the stage finished in 20.8 minutes: 475
slew buffers and 13 hold buffers went in, and after it the slow corner
missed setup on six endpoints (-0.602 ns): five from ``scan_in`` ports into
engines, which only the flow's own mode times at the functional period, and
one accumulator register of back-substitution. The hold misses come with the
engine's placement abstract.

The antenna check after global route (``check_antennas`` on the estimated
routes, with the flow's margin) found 1,089 violating pins on 1,006 nets
(``python3 scripts/antenna_pins.py``):

.. code-block:: text

   antenna_pins: 1089 violating pins on 1006 nets
     cell input        926
     engine input      121
     SRAM input         42
   antenna_pins: violations by layer: met1 164, met2 95, met3 666, met4 180, met5 79, via4 15
   antenna_pins: engine pins: north_rd_data[] 41, disp_data[] 27, south_rd_data[] 22, disp_context[] 11, scan_in[] 9, ...

Release 1.0.1's first detailed route found 996 violations, and its repair
put in 4,341 diodes over four routing rounds.

Engine inputs are the pins that no diode in the top can protect, so the
flow now buffers them at placement: after global placement, every engine
input whose driver lies more than 300 um away gets a ``buf_4`` 5 um outside
the engine, beside the pin, on a held stub
(``flow/grinnell_qrd/pin_buffers.tcl``). Plan E with these buffers, run
through global route from its floorplan:

.. table:: Plan E at global route, with and without the pin buffers

   ================================ ============= =============
   Figure                           E             E with pin
                                                  buffers
   ================================ ============= =============
   buffers at engine inputs         0             202
   setup WNS at placement           +1.389 ns     +1.389 ns
   setup WNS after global route     -0.602 ns     -0.448 ns
   routing demand, usage            389,536, 31%  395,027, 32%
   antenna pins after global route  1,089         1,030
   of them engine inputs            121           20
   of them SRAM inputs              42            36
   ================================ ============= =============

The 20 engine pins left are mostly ``disp_data`` bits whose drivers lie
within 300 um. The other violations are at cells' gates, which the repair
can protect with diodes.

Plan E without the pin buffers was then taken into detailed routing
(``make do-5_2_route``, six threads). Its first route took about 42 minutes
to reach no violations (25,204 after the first pass), and its antenna check
then found 941 violations and put in 3,853 diodes, much as release 1.0.1's
first route did (996 and 4,341), after which it started a second round.
The run was stopped there, at the end of the session.

Plan E with the pin buffers was run through global route again with the
flow's antenna repair turned on there (``repair_antennas -iterations 5
-ratio_margin 30``). Its first iteration found 1,565 violations on the
estimated routes, its last 891, and it put in 3,384 diodes. The stage had
not finished its reroute when it was stopped, at the end of the session, so
whether those diodes spare the detailed route its antenna rounds is not
known.

The engine was also taken to routing at the first plan's outline (434.70 x
1,210.40 um), in the tree's own build folder. It met setup by +0.254 ns at
global route with no overflow, but at 65.8% of its tracks, and its detailed
route took 128 minutes, with three antenna rounds (release 1.0.1: 72.9).
Its ECO then stopped: repair wanted a buffer on a net whose load is a port
buffer that the ECO holds (RSZ-3006 at ``place3987/A``).

Plan E's engine, 497.26 x 1,055.36 um, went through global placement,
placement and the clock tree in plan E's scratch tree: setup +0.983 ns at
placement, and -0.155 ns after the tree on five clock gates fed from
``scan_en``, a path of the flow's own mode only (release 1.0.1: +0.013 ns
there). Its global route stopped on 112 of overflow (GRT-0116), at 60.5% of
its tracks against the release's 61.5% with none. The congestion report
puts 11 of its 13 cells at x 450 to 500 and y 1,000 to 1,050 um, the
north-east corner under the top edge, which holds the north pins and the
other ports. That corner was not looked at further.
