==============================================================
grinnell_qrd: third pass, clock gate feeds and the post-route ECO
==============================================================

This pass starts from the top's second pass (``runs/top_route_2.rst``): the
same synthesis and placement, on the engine's final views. It reads the
routed layout of that pass, fixes what the reading showed in the flow, and
builds the top again from its clock tree with 8 threads (ECO and finish with
12). Every figure below names the database it was read from.

What the routed second pass showed
==================================

``flow/eco_extract.tcl`` on the second pass's ``5_3_fillcell.odb`` (the
kit's extraction rules, the flow's mode of the SDC) gave setup -0.654 ns at
ss, 127 slew misses and 18 antenna nets. The worst path:

.. code-block:: text

   Startpoint: u_backsub.u_receive_sequence.column[0]$_DFFE_PN0P_   (2301, 2007)
   Endpoint:   u_backsub.digits_im[23]$_DFF_P_                      (south of the engines)
       1    0.523    0.135    0.407   14.532 v wire16434/X (sky130_fd_sc_hd__buf_16)
                     1.875    0.986   15.518 v wire14800/A (sky130_fd_sc_hd__clkbuf_16)
   capture clock:
      14    0.764    1.104    0.634   15.813 ^ clk_gates_2/X (sky130_fd_sc_hd__clkbuf_16)
                     1.566    0.558   16.372 ^ clk_u_backsub.u_weight_gate.u_gate_delay0/A
                                    -0.654   slack (VIOLATED)

It shows two faults:

- **The clock gates' feed.** ``clock_tree.tcl`` ran one trunk run to the
  mean place of the 14 clock gates, and its last buffer drove all 14 gate
  buffers, up to 1.3 mm apart: 0.764 pF and 1.104 ns of slew on the routed
  wire (1.566 ns at the far pin). Repair leaves clock nets alone, so no later
  step could fix it.
- **The back-substitution unit is split.** The placer put 1,030 of its 1,229
  registers north of the engines and 199 south of them (``a_data``,
  ``digits`` and part of the partial sums). Its paths between the halves run
  through the channel east of ``u_engine3``, about 5.5 ns of wire and
  buffers on this one.

All 18 antenna nets end on engine input pins (``disp_data``,
``disp_context``, ``north_rd_data``, ``south_rd_data``), with partial
side-area ratios of 6,121 to 21,891 against 2,774 to 12,872. The diodes that
the router's repair put beside those pins stop counting at about 13,000, so
five rounds could not clear them.

Fixes in the flow
=================

.. table:: Changes of this pass

   ================================= ===========================================================
   Change                            Reason
   ================================= ===========================================================
   a run of its own for each clock   the shared feed above; each gate now has a run from its
   gate, from the nearest spine hub  spine's hub with repeaters at most 750 um apart, ending in
   (``clock_tree.tcl``)              the buffer that takes its delay cells
   clusters of 20 registers          at the default size a leaf drove 30 registers, and 417
   (``CTS_ARGS``)                    register clock pins read over 150 ps at tt at global route
                                     (worst 183 ps)
   a buffer beside each macro input  the antenna nets above; ``flow/eco.tcl`` reads
   pin that breaks the antenna rule  ``check_antennas``, puts a ``buf_8`` 5 um outside the macro
   (ECO stage)                       beside the pin and holds its output net, so that repair
                                     keeps it; the long wire then ends at a cell's gate, where
                                     diodes count
   antenna nets count as ECO misses  so that the stage repeats while any is left
   tie cells unlocked in the ECO's   a new cell beside a locked ``conb_1`` broke its padding
   legalization                      (DPL-0033 on ``u_bank0.u_sram_5``)
   three antenna rounds after        rounds four and five took 25 min for 60 to 18 nets, all
   detailed routing, not five        on engine pins, which the ECO now buffers
   ================================= ===========================================================

The back-substitution split: three attempts
===========================================

The split is the cause of the worst setup paths, so the unit was to be held
together by a placement region in the free north-east corner (east of
``u_bank1``, north of the engines, 443,639 um2). Synthesis is flat, so only
registers keep the unit's name; a region script labelled every unnamed cell
with the unit of the majority of its neighbours over nets of at most 40 pins,
repeated until nothing changed (9 rounds, 10,648 cells, 80,635 um2).

.. table:: Region attempts

   ========================================= ===========================================================
   Attempt                                   Result
   ========================================= ===========================================================
   exclusive region (fence)                  global placement diverged (GPL-0305): the placer counted
                                             523,446 um2 of fixed cells in the 443,639 um2 region, -111%
                                             utilization
   inclusive region                          the same 523,446 um2 and the same divergence
   (diagnosis)                               the figure does not move with the region's box: the placer
                                             counts every placement blockage of the block (the soft ones
                                             over the channels, 446,000 um2, and the hard ones in the SRAM
                                             gaps) as fixed area inside any region; without the soft
                                             blockages it read 77,036 um2 and 24% utilization
   region, with the soft blockages held as   placement converged with every register of the unit in the
   fixed keep-out blocks during global       corner and no cell in the channels, but wire length rose
   placement                                 from 2.53 to 3.21 m (HPWL after legalization) and global
                                             routing read 47,571 overflow, most of it around the ingest
                                             and scheduler in the west; stopped
   ========================================= ===========================================================

No region is kept: the unit's links to the scheduler and crossbar cost more
wire from the corner than its split costs in paths. The paths between its
halves are left to the post-route ECO (below).

Clock tree at global route
==========================

``scripts/clock_report.tcl`` on ``5_1_grt.odb`` (global-route parasitics),
before and after the two clock changes:

.. table:: Clock at global route

   ================================== ==================== ====================
   Figure                             second pass          this pass
   ================================== ==================== ====================
   mean register latency, ss          6.294 ns             5.618 ns
   port skew, ss / tt / ff            0.258 / n/a / 0.098  0.110 / 0.074 / 0.057 ns
   register clock skew, ss            n/a                  0.417 ns
   register clock slew, ss / tt / ff  266 / n/a / 142 ps   229 / 152 / 118 ps
   register pins over 150 ps at tt    417 (cluster 30)     11, all on one leaf
   SRAM clock pins, ss                5.95 to 6.15 ns      5.40 to 5.62 ns, 86 ps
   engine clock pins, ss              n/a                  3.48 to 3.56 ns
   ================================== ==================== ====================

The one leaf left over 150 ps at tt (``clknet_1_0__leaf_clk_north_eighth_6_0_clk``,
152 ps) drives 11 registers spread over 170 by 300 um, a group below the
cluster size that the tree builder does not split by diameter.

Global route of this pass: 0 overflow, 3.97 m of wire, setup +0.229 ns and
hold +0.154 / +0.040 ns (ss / ff, estimated wires). Detailed route: 0
violations in 12.4 min, then three antenna rounds (1,157, 193 and 67 nets;
4,640, 1,252 and 422 diodes) leaving 47 nets; the stage took 57.3 min
(96.3 min with five rounds in the second pass).

The ECO stage
=============

Before the ECO, on this pass's ``5_3_fillcell.odb``:

.. code-block:: text

   eco: 5_3_fillcell slow  setup WNS   -0.874 TNS    -7.117  hold WNS    0.172 TNS     0.000 ns
   eco: 5_3_fillcell fast  setup WNS    3.346 TNS     0.000  hold WNS   -0.050 TNS    -0.123 ns
   eco: 5_3_fillcell 153 slew and 0 capacitance misses
   eco: 5_3_fillcell 47 antenna nets

The worst path is the same crossing as above (``column[0]`` to
``digits_re[17]``), now captured through a clean gate feed (0.25 ns of slew
at most).

.. table:: ECO round 1 with two repair margins

   ================================ ======================= =======================
   Figure                           flow margins (50%)      ECO margins (10%)
   ================================ ======================= =======================
   macro pins buffered              21 (16 engine, 5 SRAM)  21
   slews and capacitances repaired  1,028 and 12            24 and 2
   cells resized / buffers added    605 / 314               1 / 3
   setup after repair (extracted    +0.059 ns (17 cells     +0.034 ns (18 cells
   wires, new wires estimated)      upsized, 2 buffers)     upsized, 2 buffers)
   hold buffers                     13                      13
   nets routed again                2,096                   115
   detailed routing to 0            55 min                  17 min
   antenna nets after it            98 (375 diodes)         28, then 11 (69, 57 diodes)
   ================================ ======================= =======================

The first run, with the flow's 50% slew margin (``SLEW_MARGIN``, set for the
diodes that come after the flow's own repair), repaired seven times the real
misses, and every repaired net had to be routed again. It was stopped in its
first antenna round. The level now gives the ECO margins of its own
(``QRD_ECO_SLEW_MARGIN``, ``QRD_ECO_CAP_MARGIN`` at 10%); the engine keeps
the flow's.

The stage's own rounds with the 10% margins (14 threads):

.. code-block:: text

   eco: 5_4_eco slow  setup WNS   -4.431 TNS  -515.057  hold WNS    0.169 TNS     0.000 ns   (after round 1)
   eco: 5_4_eco fast  setup WNS    3.348 TNS     0.000  hold WNS    0.044 TNS     0.000 ns
   eco: 5_4_eco 134 slew and 1 capacitance misses, 2 antenna nets
   eco: 5_4_eco slow  setup WNS   -3.907 TNS  -432.811  hold WNS    0.169 TNS     0.000 ns   (after round 2)
   eco: 5_4_eco 132 slew and 1 capacitance misses, 1 antenna net

Round 1 cleared the crossing and the antennas, and made a worse path: a
``buf_1`` that repair put on a long net (``wire17068`` to ``place11226``)
drove 1.35 mm from the channel east of ``u_engine3`` to the north spine,
0.37 pF and 6.7 ns of slew. Repair had placed it along the net's route over
``u_engine3``, where no row is, sized it for a short wire, and the legalizer
moved it about 850 um to the channel. Round 2 met the same: its new buffer
``wire17087`` went the same way (5.8 ns). The fault is in the ECO script, not
in the layout: repair on the top must see its buffers at their legal places.
Round 3 was stopped, and ``flow/eco.tcl`` now legalizes, and repairs again
with the moved cells' wires estimated, while legalization moves a new cell
more than 20 um (three passes at most).

Two test rounds of the changed script, run by hand on the stage's
``5_4_eco.odb`` (round 2's output) with 14 threads, each followed by
``flow/eco_extract.tcl``:

.. table:: The ECO's legalization passes

   ======================================= ===================== ========================
   Figure                                  repair again after    repair again after
                                           legalization          legalization, wires
                                                                 estimated again
   ======================================= ===================== ========================
   new cells moved over 20 um, per pass    3, 0                  2, 1, 0
   setup WNS / TNS, ss                     -3.676 / -399.9 ns    -0.268 / -4.862 ns
   hold WNS, ss / ff                       +0.169 / +0.050 ns    +0.169 / +0.050 ns
   slew / capacitance misses               132 / 1               126 / 0
   antenna nets                            0                     0
   ======================================= ===================== ========================

Repairing again was not enough while the resizer kept the wire it had
estimated for a new net at the place where it first put the cells; with
every net estimated again from the legal places, the 1.35 mm net got its
buffers and setup came to -0.268 ns.

What is left: about ten two-pin nets that cross the engine band between the
two halves of the back-substitution unit, already driven by ``clkbuf_16``,
``buf_16`` or ``inv_16`` cells over 1.1 to 1.2 mm through the channels
between the engines (worst ``wire16392/A``, 2.89 ns of slew; the other
misses are the diodes and loads on the same nets). Repair finds them (22
slews) but cannot buffer them: the midpoint of each lies over an engine. The
setup path left at -0.268 ns was not read before this stop. These misses
follow from the split placement, so the next step is there: keep the unit on
one side of the engine band, or give the crossing nets buffers in the
channels before routing. The top's finish and sign-off were not run on this
pass.
