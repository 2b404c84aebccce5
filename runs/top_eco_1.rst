======================================
grinnell_qrd: ECO with long nets split
======================================

The top routed on the engine's final views with the channel mouths kept free
(``runs/top_route_4.rst``) left its slew and antenna misses to the post-route
ECO. A first ECO on that database, with the ECO of commit ``91f4605``, ran
two rounds of ``repair_design`` on the kit's extraction and left the slew
misses where they were: seven scan nets between the north and south unit rows
and one crossbar net, each about 1.2 mm long from a ``buf_12`` driver, at up
to 1.26 ns against the 1 ns limit. That run was stopped and has no
sign-off.

Cause
=====

The resizer estimates a net's wire from its placement (EST-0027), not from
the routed wire, and on these nets the estimate put the slew under the limit,
so it had nothing to repair. The nets are long because the scan stitch joins
flops on both sides of the engine band, and the crossbar net runs from the
north row to a load south of the band. The antenna nets were of the same
kind: top nets of 600 to 800 um along the north edges of the engines, one
with 41 diodes, whose last segment into an engine or SRAM pin still broke the
rule.

Fix
===

``flow/eco.tcl`` now splits such nets before its repair (commit
``5dc9234``). It takes the nets with a slew miss on the extracted wires, and
the nets with an antenna miss at a pin other than an SRAM's, and puts a
``buf_8`` halfway between the driver and each group of loads that lies
``QRD_ECO_SPLIT_SPAN`` (500 um) or more from it. Where the halfway point is
on an engine or an SRAM, the buffer goes 5 um outside the macro's side edge,
into the channel. The soft blockages that keep the engine channels free
during placement are removed before the ECO's legalization, because the
detailed placer honours them and the channels are fully blocked. The engine's
ECO is unchanged, since its configuration sets no span.

In the release run (``runs/release_1.rst``) the first round split 17 nets
and put a buffer beside 15 engine and SRAM pins for their antennas, and the
second round fixed the one antenna net left:

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS    0.706 TNS     0.000  hold WNS    0.324 TNS     0.000 ns
   eco: 5_3_fillcell fast  setup WNS    3.975 TNS     0.000  hold WNS    0.011 TNS     0.000 ns
   eco: 5_3_fillcell 71 slew and 0 capacitance misses
   eco: 5_3_fillcell 26 antenna nets
   eco: net net9247 split at 245.24 1146.342, 1 far loads
   eco: 17 long nets split for slew or antenna
   eco: 72 nets rerouted, 36 cells added
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 1 antenna nets
   eco: 2 nets rerouted, 1 cells added
   eco: 5_4_eco slow  setup WNS    0.721 TNS     0.000  hold WNS    0.404 TNS     0.000 ns
   eco: 5_4_eco fast  setup WNS    3.979 TNS     0.000  hold WNS    0.050 TNS     0.000 ns
   eco: 5_4_eco 0 slew and 0 capacitance misses
   eco: 5_4_eco 0 antenna nets

.. table:: The routed top before and after its ECO, own extraction

   ======================= ====================== ======================== =====================
   Figure                  route, fourth pass     release run, before ECO  release run, after
   ======================= ====================== ======================== =====================
   setup WNS, ss           +0.660 ns              +0.706 ns                +0.721 ns
   hold WNS, ss / ff       +0.344 / +0.021 ns     +0.324 / +0.011 ns       +0.404 / +0.050 ns
   slew misses             78                     71                       0
   antenna nets            31                     26                       0
   ======================= ====================== ======================== =====================

The fourth pass was routed on 3 threads and the release run on 11, so their
routes differ. The first ECO on the fourth pass counted only its slew misses
after its second round, so its column is not given here.

What is open
============

- The scan stitch still joins flops across the engine band, which makes the
  long scan nets in the first place. Stitching each chain within one side of
  the band would shorten them, and was not tried.
- The split buffers are placed by rule, not by timing. Setup WNS at ss went
  from +0.706 to +0.721 ns over the ECO, so none of them made a path
  critical on this layout, but a different route could.
