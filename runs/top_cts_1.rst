===================================
grinnell_qrd: clock tree of the top
===================================

The top's tree must reach the top registers, the twelve SRAM clock pins and
the four engine clock pins, and it must place the engines' pins early by their
own insertion delay (1.90 to 2.38 ns at the slow corner in the engine's view).
These runs were made in a scratch copy of the tree on the engine's post-CTS
abstract, from the same top placement, and decided the committed settings.

The stock tree missed by 6.33 ns at the slow corner. The worst path ran from
``rst_n``, whose input budget counts from the registers' mean clock arrival,
and the tree put that arrival 9.4 ns into the clock:

.. code-block:: text

     2    0.47    3.49    2.57    2.57 ^ clk (in)
     1    0.05    0.18    1.13    3.70 ^ delaybuf_70_clk/X (sky130_fd_sc_hd__clkbuf_16)
     ...
     9    0.04    0.10    0.33    9.40 ^ clkbuf_leaf_280_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

Three causes showed. The port's own driver charged the whole trunk (2.57 ns,
3.49 ns slew). The macro tree joined macros up to 2 mm apart under one leaf
(average sink wire 4,068 um), so it was slow, and the register tree was then
delayed to match it plus the engines' insertion delay. The bound on ``rst_n``
was one period, which that latency alone nearly used up.

The fixes: a ``clkbuf_16`` at the clock port after the tree
(``flow/post_cts.tcl``), macro clusters of two within 300 um
(``CTS_ARGS``), and a bound of two periods on ``rst_n``, whose release the
synchronizer takes two cycles later in any case. A trial with repeaters every
100 um as well made the trunk a chain of 20 buffers and raised the latency.

.. table:: Top level after the tree, engine post-CTS abstract

   ================================ ============ ============== ============
   Figure                           Stock        With 100 um    Committed
   ================================ ============ ============== ============
   setup WNS, slow                  -6.332 ns    -0.536 ns      -0.096 ns
   hold WNS, fast                   +0.050 ns    +0.002 ns      -0.059 ns
   top registers, mean, slow        8.72 ns      8.80 ns        7.27 ns
   SRAM clock pins, slow            8.03-9.57    7.65-13.06     6.17-11.24
   engine clock pins, slow          5.63-6.65    5.13-7.46      3.64-6.06
   top registers, mean, fast        3.35 ns      3.48 ns        2.88 ns
   ================================ ============ ============== ============

The latency is still long for a 2.9 mm die, and the SRAM pins spread over
5 ns at the slow corner. Timing after the tree is nearly met, so the run went
on, and the spread is left for the next pass on the clock tree.
