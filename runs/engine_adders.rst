====================================
qrd_engine: adder cells at placement
====================================

The area gate held only the update product's final add out of the adder map
(``runs/area_gate.rst``) and judged timing at synthesis, with no wires. Three
engine runs then went through ``make engine-place`` with six threads each,
in scratch copies of the tree, to judge the map where wires count.

.. table:: Results at placement, slow corner

   ============================ =========== =========== =========== ===========
   Figure                       Release     A           B           C
                                1.0.1
   ============================ =========== =========== =========== ===========
   engine RTL                   exact       exact       exact       truncated
   adder cells                  none        full, half  full        full
   adds held out of the map     none        update      update      every one
   cells at synthesis           38,957      26,001      27,310      26,989
   area at synthesis (um2)      283,363     259,362     256,472     247,022
   core (um)                    580.5 x     558.0 x     555.2 x     545.6 x
                                1011.8      973.8       968.3       952.0
   cell area at placement (um2) 343,751     317,567     315,976     304,735
   setup WNS                    +1.046 ns   -0.635 ns   +0.211 ns   +1.221 ns
   hold WNS                     -0.217 ns   -0.007 ns   -0.254 ns   -0.242 ns
   ============================ =========== =========== =========== ===========

The release's figures come from the release 1.0.1 run's placement. Hold at
placement is the removal check of the reset register from ``rst_n`` in
every case, which the clock tree step repairs.

Run A failed on 5 endpoints, all at ``u_internal.rotation_real_q2``: the
rotation's final add now had two levels of ``fa_1`` (1.24 and 1.28 ns) in
front of its prefix adder, and ABC, which sees the adder cells as boxes,
had mapped the prefix adder behind them as a chain of ``a21oi`` and
``o21ai``. This is the failure of ``runs/engine_adder_map.rst`` in another
add. Run B mapped only full adders, which leaves the Booth encoders' XOR and
AND pairs to ABC, and met timing, but its worst path was the same rotation
add with 0.21 ns left.

Run C holds every prefix adder out of the map, with the carry-save rows in
front of it back to the registers and the sum gates after it (4,118 cells),
and maps full adders only. It
also carries the release 1.1 RTL with its four truncated products
(``runs/engine_truncation.rst``). It met timing with more slack than the
release (+1.221 against +1.046 ns), and its cells at placement are 11.4%
below the release's. The flow now uses run C's settings for the engine
(``flow/qrd_engine/config.mk``), through ``flow/synth.tcl``, which gives the
flow's own netlists where no adder map is set (the top's 21,762 cells came
out identical, byte for byte).

Run C's outline is still sized by the flow's rule at freeze (54% and the
planned aspect ratio). The new outline comes next.

The hold was then written as the adds' own wires
(``QRD_ADDER_HOLD = *_adder.carry *_adder.propagate``): each add is held with
the whole input cone of those wires back to the registers, which now takes
in the prefix networks themselves, and the gates that read them. Run C's
selection had missed the prefix networks, since ``select`` applied the cone
only to the last of its two wire sets. The engine then synthesizes to 26,881
cells and 246,663 um2, against run C's 26,989 and 247,022.

The same map was tried on the top, holding the back-substitution
accumulator's add (``*u_backsub.acc_next_re`` and ``_im``, 1,169 cells each):
19,527 cells against 21,762, but only 4,042 um2 (2.3%) of the top's own
174,764 um2 of cells. The top's outline is set by its macros and the engine
band, not by its cells, and the product row trees of back-substitution are
its longest paths (``runs/top_place_1.rst``), so the top keeps its synthesis
without adder cells.
