===================================
grinnell_qrd: flat synthesis placed
===================================

The first top placement (``runs/top_place_1.rst``) missed by 5.96 ns, almost
all of it in the back-substitution carry-save tree. Its five levels were kept
as modules, and ABC mapped each one alone into chains of ``nand2`` cells, 17.1
ns in one stage. This run synthesized the top flat and placed it on the
abstract of the flat engine (``runs/engine_place_flat.rst``). It ran in a
scratch copy of the tree with the flow files of commit ``e6233b5``, so it does
not yet have the later fixes of ``runs/top_place_1.rst`` (placement density
0.60, zero input delay on ``scan_en``). The flow now synthesizes both levels
flat. The engines stay hardened partitions, so the flow remains hierarchical
by level.

.. table:: Results at placement

   ========================== =============== =================
   Figure                     This run        First placement
   ========================== =============== =================
   top own cells, synthesis   21,723          33,521
   die (um)                   2853.4 x 2203.0 3254.5 x 2375.5
   setup WNS, slow            -0.924 ns       -5.960 ns
   setup TNS, slow            -25.30 ns       -670.87 ns
   failing endpoints, slow    120             683
   setup WNS, fast            +3.327 ns       +3.195 ns
   hold WNS, slow / fast      +0.580 / +0.153 +0.215 / +0.098
   ========================== =============== =================

The back-substitution tree now fits its stage (one endpoint per accumulator
row left, near zero). The worst path (-0.92 ns) runs inside the scheduler's
dispatch arbiter, from ``after_last`` to ``grant[39]``, and most of the other
failing endpoints are ``SCE`` pins fed from ``scan_en``, which the committed
SDC now gives the whole period. The placer spread the top logic at its
density target of 0.31, which stretches the arbiter over the west end of the
engine band.

The target of -0.61 ns is not met yet. The next run takes the committed
density and ``scan_en`` settings, and the arbiter's 40-way search may need one
more register stage.

.. figure:: top_place.png
   :width: 480

   Placement of this run: SRAM rows north and south, the four engines in
   the middle band, top logic in the spines and at both ends.
