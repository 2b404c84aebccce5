==================================================
grinnell_qrd: arbiters mapped alone, placement met
==================================================

The flat top placement (``runs/top_place_flat.rst``) missed by 0.924 ns. This
run repeated it with the committed density (0.60) and ``scan_en`` budget, on
the abstract of the engine's placement (``make engine-abstract_place``). The
miss shrank, but the same path stayed worst:

.. code-block:: text

   report: slow setup wns -0.588 tns -3.36 failing 10
   report:      8 failing in u_scheduler/u_dispatch_arbiter
   Startpoint: u_scheduler.u_dispatch_arbiter.after_last[2]$_DFFE_PN0P_
   Endpoint: u_scheduler.u_dispatch_arbiter.grant[39]$_DFF_PN0_

The path ran through 40 alternating ``nand2`` and ``nor2`` cells, an
80-stage ripple of the search over the two copies of the request vector. The
RTL searches in groups of eight, and mapped alone with the flow's ABC script
the arbiter estimates 3.15 ns. In the flat top, ABC relaxes every path
towards the longest one of the whole design and so turned the search into the
ripple. The arbiters are now kept as modules of their own
(``SYNTH_KEEP_MODULES`` in ``flow/grinnell_qrd/config.mk``), and ABC maps each
in a run of its own. The rest of the top stays flat.

A scratch run with ABC's speed script for the whole top (``ABC_AREA = 0``)
was worse, at -1.995 ns with 80 endpoints failing in the back-substitution
rows, so the area script stays.

.. table:: Top level at placement, slow corner, on the engine's placement abstract

   ============================ ============== ============== ==============
   Figure                       Flat, before   ABC speed      Arbiters kept
   ============================ ============== ============== ==============
   top own cells                21,723         17,712         21,762
   setup WNS, slow              -0.588 ns      -1.995 ns      +0.412 ns
   setup TNS, slow              -3.36 ns       -97.09 ns      0
   hold WNS, slow / fast        +0.452/+0.166  +0.411/+0.139  +0.627/+0.166
   setup WNS, fast              +3.782 ns      +3.904 ns      +3.640 ns
   ============================ ============== ============== ==============

The worst path is now in the ingest framing (``head`` to ``packet_close``,
+0.41 ns). The run also took the reset of the weight context register in the
back-substitution output, which the four-state check asked for. Both are at
placement on an abstract with ideal clocks in the engine, so the slack across
the partition edge is an estimate until the top is timed on the final views.

.. figure:: top_place.png
   :width: 480

   Placement of the top level: SRAM rows north and south, the four engines
   in the middle band, the ingest logic at the west end and the
   back-substitution at the east end.
