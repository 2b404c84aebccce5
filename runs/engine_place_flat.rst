=================================
qrd_engine: flat synthesis placed
=================================

The second engine placement used the reworked engine RTL of ``54b4ea5``, in
which each product keeps its Booth rows and carry-save tree in one module.
With hierarchy kept, synthesis still could not share the constant bits across
module edges, so this run synthesized the partition flat
(``SYNTH_HIERARCHICAL = 0``), without the adder map, and ran ``make
engine-place`` with four threads in a scratch copy of the tree. The flow now
uses that setting for the engine.

.. table:: Results at placement

   ========================== =============== ==================
   Figure                     Flat, this run  First placement
   ========================== =============== ==================
   cells at synthesis         38,957          69,249
   core (um)                  580.5 x 1011.8  706.1 x 1232.2
   cell area (um2)            342,969         511,375
   utilization                58%             59%
   setup WNS, slow            +0.947 ns       +0.831 ns
   setup WNS, fast            +3.142 ns       +3.178 ns
   hold WNS, slow             -0.268 ns       -0.211 ns
   ========================== =============== ==================

The engine meets the period at placement with 0.95 ns to spare, and its
synthesized size lies within the 51,000 cells that the planned 34,000 allow.
It is still 2.3 times the estimate of 17,000. The only hold miss is the
removal check of the reset register from ``rst_n``, which the clock tree step
repairs. The worst setup path starts at ``scan_en``, which the flow leaves
free so that shift paths are repaired too.

``CONTEXTS_IN_FLIGHT`` stays at 4. The engine bench shows 176 cycles per job
per bank for 4, 5 and 6 slots and 233 for 3, so 3 misses the rate and 5 or 6
add cells without adding rate. Every count of 4 or more is above 17,000
cells, so 4 is the nearest.
