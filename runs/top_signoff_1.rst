================================
grinnell_qrd: first sign-off run
================================

The top was placed and routed on the engine's post-CTS abstract, so that it
could start while the engine routed (``make engine-abstract_cts``), with the
flow of commit ``132d176``: 260 um spines, soft blockages in the channels
between engines, the clock tree of ``runs/top_cts_1.rst``. Its GDS holds the
engine's final GDS, and ``signoff run signoff/grinnell_qrd.toml --record``
timed it with the engine's final views. Global routing ended with no
overflow (met1 26%, met3 24% of capacity), and detailed routing with no
violation after five rounds of antenna repair, which left three nets.

.. code-block:: text

   OPEN  slack   fail hold/func/ss_100C_1v60: -0.48814 ns (at least 0),
                 u_xbar.bank_wr_data[123]$_DFF_P_/Q to u_bank3.u_sram/din0[27]
   OPEN  clocks  fail port_skew/func/ss_100C_1v60/clk: 0.92529 ns (at most 0.5)
                 fail slew/func/tt_025C_1v80: 960.79 ps (at most 150)
   OPEN  electrical  fail slew/func/ss_100C_1v60: 1617 pins over;
                 worst u_bank3.u_sram/clk0 3.117 ns (at most 1)
   OPEN  lvs     fail macro/qrd_engine: 151 faults at the macro's edge:
                 a wire touches its inner met2 at (2707.79, 746.81) ...
   OPEN  macros  fail lef/qrd_engine: 7 differences from the LEF that the layout was made with
   OPEN  antenna fail nets: 3 nets break an antenna rule

.. table:: Sign-off results of grinnell_qrd

   =========== ======== ==========================================================
   Check       Verdict  Figure or cause
   =========== ======== ==========================================================
   bench       pass     46.67 cycles per update
   coverage    pass     100% of lines, 97.6% of branches
   mutants     pass     3 control survivors, listed in signoff/pending
   gatesim     pass
   equiv, rtl  pass
   ir          pass     0.46% on VDD, 0.48% on VSS, fed at the met5 strap ends
   power       pass     356.5 mW, an estimate: SRAMs typical only, engines at
                        60.08 mW each from their own run
   slack       fail     setup -1.618 ns (scan_in to an engine's scan input, in
                        func), hold -0.488 ns at ss into the SRAM data inputs
   clocks      fail     port skew 0.93 ns at ss, clock slew 961 ps at tt
   electrical  fail     1,617 slews over 1 ns at ss, worst at SRAM clock pins
   lvs         fail     151 top wires touch the engine's own met2 near its east
                        edge; the engine is not signed off
   macros      fail     the layout used the post-CTS abstract, not the final one
   antenna     fail     3 nets (an SRAM clock, an engine input, a scan input)
   structure   fail     8 unread inputs, s_axis_snap_tdata[31:24], which the
                        interface ignores
   crossings   fail     the shift-mode entry for rst_n matched no crossing
   drc         fail     3 spacing markers on the east edge of u_engine1
   =========== ======== ==========================================================

The die is 2852.0 x 2458.34 um (7.01 mm2), the core 2847.4 x 2450.72 um,
with 41,407 placed cells of the top's own. The run took 27 minutes with 12
jobs, most of it in DRC.

The structure and crossings misses were configuration faults. The ignored
data bits are now listed under ``[[allow]]``, and the shift-mode crossing
entry is gone, since ``rst_n`` is held constant while the chains shift. The
setup miss from ``scan_in`` into the engines comes from their timing views,
which cannot show the scan multiplexers that ``scan_en = 0`` closes; the SDC
now cuts those paths in the functional mode, and flat timing with the engine
netlists finds none.

The real misses all trace to the top's clock tree and the order of the
stages. The SRAM clock pins hang on long nets with 3 ns slews and arrive
late and spread (``runs/top_cts_1.rst``), which gives the hold misses at the
SRAM inputs and the port skew. The LVS faults and the LEF difference come
from building the top on the post-CTS abstract; ``make signoff`` builds it on
the final one, and the engine also needs a routing keep-out along its edges.
The next pass on the top is a macro clock tree with buffers beside each SRAM,
then hold repair against the final engine views.
