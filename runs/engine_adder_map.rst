=====================================
qrd_engine: placement with adder cells
=====================================

This run tried the engine with the platform's full-adder map, which turns each
full and half adder of the carry-save trees into one ``fa_1`` or ``ha_1`` cell.
It used the committed engine RTL of ``54b4ea5`` with ``SYNTH_HIERARCHICAL=0``
and ``ADDER_MAP_FILE`` set to the platform's adder map, all other settings as
in ``flow/``, and ran through ``make engine-place`` with four threads in a
scratch copy of the tree.

.. table:: Results at placement, slow corner

   ========================== ============= ==================
   Figure                     Adder map     First placement
   ========================== ============= ==================
   cells at synthesis         25,096        69,249
   adder cells                3,613         0
   core (um)                  556 x 971     706 x 1232
   cell area (um2)            313,549       511,375
   setup WNS                  -1.942 ns     +0.831 ns
   setup TNS                  -16.99 ns     0
   failing endpoints          22            0
   ========================== ============= ==================

All 22 failing endpoints are in ``u_internal``, at the registers after the
final add of the update product (``sum_real`` and ``sum_imag``). The path runs
through a full adder, two half adders and a full adder of the last tree level
(about 3.4 ns at ss_100C_1v60), then the 36-bit prefix adder that ABC has
rebuilt as a chain of ``a21oi`` and ``o21ai`` cells. ABC cannot see the delay
of the adder cells, so it maps the adder behind them for area.

The adder map would bring the engine near its planned size, but it needs the
final add of the internal cell's update product split over two stages, and the
R' stage has no spare cycle today (s_i arrives exactly when R_i,i+1 needs
it). That change is left for the next RTL step, and the flow keeps the
settings without the adder map.
