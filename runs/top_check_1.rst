=====================================================
The top's floorplan check against its blockage plan
=====================================================

``scripts/check_floorplan.tcl`` expected 4 hard and 6 soft placement
blockages on a level with macros. The count dated from the flow in which the
top's macro stage made only the blockages of the SRAM gaps and the edge
channels; the channel, east channel and mouth blockages came later, and the
macro stage makes 4 hard and 18 soft ones. Nothing ran the check on the top:
``make ci`` runs it on ``qrd_engine`` only, and ``make signoff`` did not run
``make top-check``.

What changed
============

- The blockages of the top's floorplan are one plan,
  ``flow/grinnell_qrd/blockages.tcl``, computed from the places that
  ``flow/grinnell_qrd/outline.py`` writes and the sizes of the macros in the
  database. The macro stage makes its blockages from it, and the check
  compares the database with it: each planned blockage must be there, in its
  place and of its kind, and no other. A level without a plan file (the
  engine) plans none.
- The SRAM gap and the read port grid in the macro checks come from
  ``outline.py`` (``SRAM_GAP``, ``PORT_PITCH``, ``PORT_OFFSET``) instead of
  copies of them; the channels between engines are held to the 40 um limit
  on plain channels between partitions.
- A cell in a blockage is reported with its master and the blockage's name.
- ``make top-check`` checks the detailed placement (``3_place.odb``), since
  the soft keep-outs take only buffers and are judged on legal places, and
  ``make signoff`` runs it beside the top's sign-off with the scan,
  four-state and bank latency checks.

Before and after
================

Scratch copy of ``49d973e`` (the flow before the change), with the engine
of this commit's flow placed and its placement abstract
(``make top-place ENGINE_VIEW=abstract_place NUM_CORES=3``).

On the top's detailed placement, the check of ``49d973e`` fails on the count
(and on the cells in soft blockages, below)::

   check_floorplan: FAIL keep-outs: 4 hard and 18 soft blockages, 4 and 6 planned

The new check on the same database, whose blockages the old macro stage
made, finds all 22 as planned (no "unplanned" or "missing" line), so the
plan file gives the same blockages as the macro stage did before.

On a copy of that database with the first blockage (the hard one of the
north row's first gap) removed and a copy of the sixth one moved 10 um east,
the new check fails as it should::

   check_floorplan: FAIL keep-outs: unplanned soft blockage at 733.12 356.20 793.38 456.20 um
   check_floorplan: FAIL keep-outs: planned hard blockage 'north SRAM gap 1' at 723.12 2012.10 783.38 2328.64 um is missing
   check_floorplan: FAIL keep-outs: 22 blockages, 22 planned: 1 unplanned, 1 missing

The engine's global placement (``make engine-check``, as CI runs it) passes
with the new check: ``0 hard and 0 soft blockages as planned``.

Cells in soft blockages
=======================

The check also finds logic cells in soft blockages, which take only buffers.
On the scratch placement above, 9 cells, among them::

   _31591_ (sky130_fd_sc_hd__inv_1) lies in south edge channel (soft)
   _21371_ (sky130_fd_sc_hd__inv_1) lies in first engine, north-west mouth (soft)
   _21372_ (sky130_fd_sc_hd__nor2_1) lies in first engine, north-west mouth (soft)
   _21373_ (sky130_fd_sc_hd__a21oi_1) lies in first engine, north-west mouth (soft)
   _23118_ (sky130_fd_sc_hd__nand2_1) lies in first engine, north-west mouth (soft)

On the global placement the same check counts 47 (three of them tie cells
of SRAM constant pins in hard gap blockages, which detailed placement moves
out). The old check had stopped at the count, so these were not seen
before. The placer keeps most logic out of the soft blockages, and detailed
placement, which does not honour them, moves a few cells in.

Logic moved out of the soft blockages
=====================================

The place stage now legalizes each logic cell that detailed placement put
in a soft blockage again, from the centre of its nets' other pins, with
every other cell locked and the soft blockages standing as hard ones
(``flow/grinnell_qrd/keep_out.tcl``, after detailed placement). The kinds
of cell that a soft blockage takes are the check's own
(``flow/cell_kinds.tcl``, which both read).

On the placement of the build of ``32ed039`` the check, reading the kinds
from that file, fails as before on its 4 cells, and after the step passes
(``keep-outs: 4 hard and 18 soft blockages as planned, 10 macros, no cell
inside``). The inverter that drives ``u_bank2.u_sram/csb0`` from the south
edge channel went to 837.66, 459.68 um, above its SRAM, beside the buffer
that drives it; the legalizer alone, from where it stood, would have taken
it 746 um along the channel's row. The three cells of the first engine's
north-west mouth went to y = 1,678.24 to 1,683.68 um, just north of the
mouth, which ends at 1,675.60 um. In the full run's
placement at the taller spines (``runs/route_1_1.rst``, Top: congestion),
the step moved one cell (``_22920_``, an a21oi_2, out of the same mouth),
and the check passes.
