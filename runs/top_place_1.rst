===============================
grinnell_qrd: first placement
===============================

The first placement of the top level, with the engines as hardened macros
from the abstract of the engine's second run and the six SRAMs placed by
``flow/grinnell_qrd/macros.tcl``. It was run with ``flow/stage.py`` through
``place`` on the RTL of the working tree, before any commit. Slack comes
from ``flow/report_place.tcl`` (placement parasitics, ideal clocks, flow
mode).

Floorplan
=========

The engine is 685.4 x 1191.4 um, not the planned 425 x 740 um, so the plan's
bands give a die of 3254.5 x 2375.5 um (7.73 mm2) instead of about 2250 x
1920 um. The engine band sets the width, which leaves 1042 um of open core
east of the SRAM rows.

.. table:: Plan as placed

   ====================== ======================================================
   Item                   Place
   ====================== ======================================================
   south SRAM row (R0)    y 39.66, x 40.02, 783.38, 1526.74 (SB1, BANK2, BANK3)
   south spine            y 456.2 to 586.2
   engines (R0)           y 590.24, x 250.24 + 725.42 k, 1191.36 um tall
   north spine            y 1781.6 to 1911.6
   north SRAM row (MX)    y 1919.0, same columns (SB0, BANK0, BANK1)
   ====================== ======================================================

Both rows have their read port edge 0.8 um above a multiple of 6.9 um.

Results
=======

.. table:: Slack after placement

   ========= ============ =========== ============ ============
   Corner    Setup WNS    Setup TNS   Hold WNS     Failing
   ========= ============ =========== ============ ============
   slow      -5.960 ns    -670.87 ns  +0.215 ns    683
   fast      +3.195 ns    0           +0.098 ns    0
   ========= ============ =========== ============ ============

Of the 683 failing endpoints, 589 are in ``u_backsub``. Its worst path runs
from ``u_backsub/a_data[15]`` through the product row tree ``u_tree_im``
(five carry-save levels) to ``u_backsub/b_partial_im[30]``, 17.1 ns of
arrival against 11.2 ns required. The tree does not fit one cycle at the
slow corner even with short wires: at least one register stage inside it is
needed. The remaining 94 endpoints in ``u_xbar``, ``u_ingest`` and
``u_scheduler`` were all ``SCE`` pins fed from ``scan_en`` (worst -0.86 ns),
a path that no sign-off mode has, since both hold ``scan_en`` constant.

Causes and fixes
================

- With ``PLACE_DENSITY_LB_ADDON = 0.20`` the placer aimed at 0.31 in a core
  that the cells fill to 13%, and spread ``u_backsub`` over x 2519 to 3194
  and y 282 to 2110 um. The next run sets ``PLACE_DENSITY = 0.60``.
- The flow's SDC now gives ``scan_en`` and ``test_mode`` a 0 ns input delay in
  the flow's own mode, so their trees get the whole period.
- The first attempt stopped in detailed placement (DPL-0036): the tie cells
  of the SRAMs' constant ``wmask0`` pins sat at pins that face the die edge,
  with no row within reach. The channel between each SRAM row and the die
  edge now has rows under a soft blockage, so that buffers and tie cells can
  be legalized there and no other logic is placed.
- The second attempt stopped in detailed placement (DPL-0033) on 936 taps
  inside the hard blockages of the SRAM gaps. The macro script now cuts the
  rows under those blockages.
- ``scripts/check_floorplan.tcl`` on this database failed on the engine
  channels (40.02 um, over the plan's 40) and on taps in the soft blockages.
  The engine columns are now snapped down to the site grid (39.56 um) and the
  check allows taps in soft blockages.

Not checked
===========

No clock tree, routing or timing sign-off. Global routing congestion of the
spines was not looked at.
