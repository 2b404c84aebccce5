=============================
qrd_engine: first placement
=============================

The first placement of the engine partition, with scan flops, clock gates,
the derates and the clock uncertainty in. It was run with ``make
engine-place`` on the RTL of the working tree, before any commit, and the
slack comes from ``flow/report_place.tcl`` on ``3_place.odb`` with
placement parasitics and ideal clocks, in the flow's mode (``scan_en`` and
``test_mode`` free, so the shift paths are timed at 12.12 ns too).

Setup
=====

The engine synthesized to 69,249 cells (6,114 flops, 68 clock gates). The
outline script sized the core for 54% from that area with every flop counted
as its scan twin, which gave a core of 706.1 x 1232.2 um, not the planned 425
x 740 um. Repair at the floorplan and port buffering raised utilization to
59.0% by global placement.

.. table:: Results

   ============== ============ =========== ============ ============
   Corner         Setup WNS    Setup TNS   Hold WNS     Hold TNS
   ============== ============ =========== ============ ============
   slow           +0.831 ns    0           -0.211 ns    -0.21 ns
   fast           +3.178 ns    0           -0.068 ns    -0.07 ns
   ============== ============ =========== ============ ============

The target was a WNS no worse than -0.61 ns, so the engine meets the period
at placement with 0.83 ns to spare. The only hold miss is the removal check
of ``reset_q`` from ``rst_n``, which has a 0 ns minimum input delay; hold
repair after the clock tree takes it.

Worst paths
===========

The ten worst setup paths all start at the dispatch pipeline register
``op[1][69]`` in the engine's own logic and end in ``u_boundary/update_q``,
the register after the boundary cell's update product (``p``, ``t`` and the
``d`` update). The path crosses the Booth multiplier ``u_update_product``
and the carry-save tree ``u_update_tree``::

   op[1][69]$_DFF_P_/Q (sdfxtp_4)                 0.96
   place10776/X (buf_4, fanout 30)                 1.60
   u_boundary/place8713/X (buf_4, fanout 23)       3.83
   u_boundary/u_update_product/_3180_/Y            5.97
   u_boundary/_20047_/X (maj3_1)                   7.10
   u_boundary/u_update_tree.g_layer.u_next/...    10.45  arrival
                                                   0.83  slack

The next group ends in ``u_internal/rotation_*_q`` (the internal cell's x'
product). No path fails, so no unit needs another pipeline stage for timing.
The engine's size is the problem to solve first (``runs/cell_counts.rst``).

Runtime
=======

Global placement took 15.5 minutes of the 25 for the whole run, with
timing-driven and routability-driven placement at a target density of 0.62
against a utilization of 0.62. The next run sets
``PLACE_DENSITY_LB_ADDON = 0.20`` instead.

Fixes made on the way
=====================

- The placement gate (``flow/check_place.tcl``) failed the first run on
  17,412 supply pins of port buffers on no net: the flow runs
  ``global_connect`` only at the end. ``flow/place_hook.tcl`` now runs it
  after global placement and before detailed placement and the tree.
- Detailed placement stopped with DPL-0033 on two ``conb_1`` padding
  violations left by ``improve_placement``. ``ENABLE_DPO = 0`` turns that
  step off.

Not checked
===========

Clock tree, routing and sign-off timing were not run. The shift mode was not
timed on its own here; ``signoff run --early`` on the placed database passed
``sdc``, ``constrained`` and ``exceptions`` in both modes.

Second run
==========

A second run on newer RTL (65,804 cells, 5,496 flops) gave a core of 680.8 x
1185.9 um, 59.1% utilization after placement, a setup WNS of +0.365 ns at the
slow corner (worst path again ``op[6][22]`` to ``u_boundary/update_q``) and
the same single hold miss (-0.265 ns at ``reset_q``). With
``PLACE_DENSITY_LB_ADDON = 0.20`` the placer aimed at 0.71, yet global
placement still took 16.8 minutes, most of it in 18 routability passes that
estimate 11% of the tiles as overflowing on met1 to met4. The engine's
abstract and timing views for the top level come from this run.
