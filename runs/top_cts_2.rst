======================================
grinnell_qrd: own clock trunk and taps
======================================

The top's tree is now built by ``flow/grinnell_qrd/clock_tree.tcl`` from the
floorplan. The clock pin sits on the west edge at the north spine's centre
line (``QRD_CLOCK_PIN = left 0.7612``), which is the shortest way to the
engine pins. A root buffer beside the pin feeds two things: the engine line,
and a trunk that splits at mid-band into both spines. Each spine is split in
halves, quarters and eighths at equal wire lengths, and the eighths drive 16
taps. ``clock_tree_synthesis -clk_nets`` then builds only the trees below the
taps and the clock gates. After the tree, ``::clock_tree::align`` (called from
``flow/post_cts.tcl``) adds delay cells in front of each branch until it lands
on the latest group of registers at the slow corner. An engine counts as
landed when its pin plus its view's mean clock tree path (2.32 ns) does.

You run it as the top's ``cts`` stage. These runs were made on a scratch copy
of the current top placement with the clock pin moved to its new place.

Cause
=====

The stock tree clocked the SRAMs from a macro tree that was balanced against
nothing. At the slow corner the SRAM pins spread from 1.1 ns before to 2.8 ns
after the registers they talk to, and four of them were over the 1 ns slew
limit. The register tree was deep where the ingest registers crowd the west
end, so the registers spread over 2.8 ns, and the port registers were 1.3 ns
off the mean.

Fix
===

The sizes come from the slow Liberty. A ``clkbuf_16`` into 750 um of met3
(0.16 pF) gives about 0.27 ns of slew and 0.37 ns of delay, so the trunk
places a repeater at most every 750 um. Delay cells are ``clkdlybuf4s25_2``
(0.46 ns) and ``clkbuf_2`` (0.16 ns) into a light load. The SRAM pins are
aimed 0.15 ns ahead of the registers, which helps hold into ``din0`` and the
read paths.

Three findings shaped the script:

- The tree builder moves a clock gate to the middle of its registers'
  bounding box. One register of ``u_b_gate`` had been placed in the south
  spine, so the gate and its tree's root went over ``u_engine3``, and a leaf
  reached 0.48 ns of slew at tt. The script gives registers more than
  1000 um from their gate's median a clone of the gate
  (``u_backsub.u_b_gate.u_gate_far``, one register).
- Gated trees land 0.6 to 0.8 ns after the taps, since the gate and its own
  tree come on top. Gates are upsized to ``sdlclkp_4``, fed from the spine's
  centre with a buffer each, and everything else is delayed to the latest
  gated group.
- With ``-sink_clustering_size 20 -sink_clustering_max_diameter 50`` the taps'
  own spread grew from 0.1 to 0.4 ns. Only a diameter of 100 um is set.

.. code-block:: text

   clock_tree: engine insertion delay 2.322 ns at the slow corner
   clock_tree: round 1, registers at 5.461 ns, latest group at 6.198 ns
   clock_tree: round 4, registers at 6.333 ns, latest group at 6.406 ns
   clock: slow   port skew  0.147 ns over 157 port registers (u_backsub.m_axis_wgt_tdata[28]$_DFF_P_), mean  6.358 ns

Results
=======

Both columns are from the end of the ``cts`` stage with placement parasitics,
after ``post_cts.tcl``'s repair, on the same placement and engine views.
Latency is given as min / mean / max in ns, and slew as the worst pin.

.. table:: Top level after the tree

   ================================== ====================== ======================
   Figure                             Stock tree             Own trunk
   ================================== ====================== ======================
   top registers, ss                  4.39 / 6.44 / 7.24     5.81 / 6.36 / 6.50
   top registers, tt                  2.57 / 3.72 / 4.19     3.34 / 3.65 / 3.73
   top registers, ff                  1.80 / 2.56 / 2.88     2.31 / 2.51 / 2.57
   register skew, ss / tt / ff        2.85 / 1.62 / 1.08     0.69 / 0.39 / 0.26
   register clock slew, ss / tt       695 / 529 ps           249 / 167 ps
   port skew, ss / tt / ff            1.30 / 0.67 / 0.42     0.15 / 0.08 / 0.06
   SRAM clock pins, ss                5.58 / 7.85 / 9.45     6.15 / 6.24 / 6.31
   SRAM clock pins, tt                3.21 / 4.57 / 5.48     3.50 / 3.55 / 3.60
   SRAM clock pins, ff                2.20 / 3.17 / 3.79     2.40 / 2.44 / 2.48
   SRAM pin slew, ss                  1279 ps (4 over 1 ns)  82 ps
   SRAM pin to its registers, ss      -1.08 to +2.84         -0.29 to -0.05
   engine clock pins, ss              2.84 / 3.35 / 3.88     3.96 / 4.04 / 4.13
   engine clock pins, tt              1.69 / 2.01 / 2.29     2.27 / 2.32 / 2.36
   engine clock pins, ff              1.19 / 1.43 / 1.61     1.58 / 1.61 / 1.64
   engine registers to mean, ss       -1.28 to -0.24         -0.08 to +0.09
   setup WNS, ss                      -0.928 ns              +0.051 ns
   hold WNS, ff                       -0.042 ns              +0.041 ns
   ================================== ====================== ======================

The figures come from ``scripts/clock_report.tcl``, which now also prints
skew, worst slew, port skew, and each SRAM and engine pin against its
registers, and from ``flow/report_place.tcl``. The tree adds 162 delay cells.

Open points
===========

- The clock slew target of 150 ps at tt is missed: 167 ps, on 78 pins of the
  gated trees of ``u_out_gate``, ``u_b_gate`` and ``g_row[4..5].u_acc_gate``,
  whose leaves span long rows. ``b_clk`` also still has one register 0.5 ns
  early.
- Nothing was checked after global route or at sign-off, so the figures
  carry placement parasitics only.
- The engine pin will move to the middle of its north edge. The script finds
  it by query, but it was run only with the pin at the east end.
- The engine's delay is read from its slow view alone and scales with the
  top's cells at tt and ff. The offsets in the table were read at ss only.
