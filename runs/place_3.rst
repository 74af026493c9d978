Clock gates on the register banks (place-3)
===========================================

Synthesis infers no clock gates in this design, because the ``pclk`` root comes from the PHY macro through the test
clock multiplexer, and the placed estimate of idle against full-load standard-cell power was far above the 15% target.
53 clock gates were written into the RTL (commit 9a1fcda) on the wide register banks whose enables are known a cycle
ahead: per-entry headers and the skid words of both posted-write buffers, per-entry state in ``prefetch`` and
``dt_queue``, and header and datapath registers in ``tl_rx`` and ``tl_tx``. They hold 2,735 of the 7,354 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - cells after synthesis
     - 33,889
     - 30,890
   * - ``pclk`` worst setup slack, slow corner
     - +1.93 ns
     - +2.17 ns
   * - idle standard-cell power (estimate)
     - 5.74 mW
     - 5.14 mW
   * - full-load standard-cell power (estimate)
     - 6.84 mW
     - 6.48 mW
   * - ratio
     - 84%
     - 79%

The power figures are estimates on the placed netlist without a clock tree, at the typical corner, with switching
activity from the RTL runs ``+test=idle`` and ``+test=workload`` annotated on every flop's output and every gate's
clock output. The gain is small because an idle link is not quiet: in L0 the physical and data link layers (about 1,440
flops) run every cycle on scrambled logical idle symbols, SKP ordered sets and UpdateFC timers, and an enabled flop with
steady data costs little. ``cfg_space``, ``rc_buffer``, ``pci_target`` and ``pci_master`` (about 1,100 flops) are not
gated yet. The placed netlist is proved equivalent to the RTL.
