========================
Cell counts at synthesis
========================

Both levels were synthesized with the project flow (``make engine-synth`` and
``make top-synth``) on the RTL in the working tree of the first runs, before
any commit. Synthesis maps for the slow corner (ss_100C_1v60) with
``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``,
hierarchical. Counts are Yosys's, before the scan swap, so flops are plain
``dfxtp`` and ``dfrtp`` cells here.

.. table:: First synthesis

   ============================ ========= ========= ============ =================
   Level                        Cells     Flops     Area (um2)   Planned cells
   ============================ ========= ========= ============ =================
   ``qrd_engine``               69,807    6,114     430,000      17,000
   ``grinnell_qrd`` own logic   33,521    4,041     223,000      14,000
   whole block (4 engines)      312,745   28,497    1,943,000    82,000
   ============================ ========= ========= ============ =================

The top level's count includes its six SRAMs and four engine black boxes, and
its area leaves the SRAMs (1.71 mm2) out. The whole block counts each
engine four times and no black box. Buffers and ties are about 2,800
cells in the engine and 1,400 at the top.

The engine is four times its planned size and twice the planned flops. By
unit, in cells including their submodules:

.. table:: qrd_engine by unit, first synthesis

   ========================== ======== ============
   Unit                       Cells    Area (um2)
   ========================== ======== ============
   ``u_boundary``             34,274   190,000
   ``u_internal``             24,996   129,000
   slots, shadows, pipeline   10,537   110,000
   ========================== ======== ============

The locked planned size (``cells = 34000``) lets the synthesized netlist hold
51,000 cells, buffers and ties aside, so the engine at this size fails the
``size`` check. The top level's 33,521 lie within its bound of 42,000.

Two other synthesis settings were tried on the same engine RTL. Both give
fewer cells and slower paths (worst slack at the slow corner with no wire
load, from ``sta`` on the netlist):

.. table:: Synthesis settings

   ================================================ ======== ============ ===========
   Settings                                         Cells    Area (um2)   Slack (ns)
   ================================================ ======== ============ ===========
   ``ABC_AREA = 1``, no adder map, ``-noabc``       69,249   429,000      +0.19
   ``ABC_AREA = 1``, stock adder map                33,941   341,000      -1.78
   stock ABC script and adder map                   39,631   382,000      -5.12
   ================================================ ======== ============ ===========

The flow keeps the first row, since only it meets the period. The adder map
halves the cell count because each full adder becomes one ``fa`` cell, but its
carry chains are slower at the slow corner.

Current synthesis
=================

After the engine's products were reworked (commit ``54b4ea5``) and the engine
was synthesized flat, the counts are:

.. table:: Current synthesis

   ============================ ========= ============ =================
   Level                        Cells     Area (um2)   Run
   ============================ ========= ============ =================
   ``qrd_engine``               38,957    283,000      ``runs/engine_place_flat.rst``
   ``qrd_engine``, adder map    25,096    258,000      ``runs/engine_adder_map.rst``
   ``grinnell_qrd`` own logic   21,723    n/a          ``runs/top_place_flat.rst``
   ============================ ========= ============ =================

The engine now lies within the 51,000 cells that its planned size allows at
synthesis. The whole block is about 190,000 cells with four engines, against
the estimate of 82,000, because each engine is 2.3 times its estimate.
