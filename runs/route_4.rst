Routed chip with pin-based PCI budgets (route-4)
================================================

route-4 was built by ``make views`` from a clean checkout (commit aede8db) and judged by ``signoff run`` with every
check except drc, lvs, rtl and the function group, which continuous integration runs on every landing.

The constraints of route-3 gave the PCI input and output delays from the mean clock arrival at the registers, but the
limits time the PCI ports against the pin::

    fail input_delay/func: pci_ad[0], pci_ad[10], pci_ad[11] and 49 more: [4.598, 17.6] ns against the pin edge
         at slow_1p08V_125C (min at most 2, max at least 15)
    fail output_delay/func: pci_ad[0], pci_ad[10], pci_ad[11] and 45 more: [-2.598, 11.4] ns against the pin edge

The delays now count from ``pci_clk`` (``scan_clk`` in shift mode) at its pin. The 2 ns input hold now meets a
2.6 ns tree, so the flow's hold repair delays the input paths. The flow's own report after the ECO stage saw
``pci_clk`` at -1.33 ns into ``pci_io``, but sign-off, with extracted parasitics, passes every mode and corner.

.. list-table::
   :header-rows: 1

   * - Check
     - route-3
     - route-4
   * - slack
     - 36 of 36 (budgets from the mean arrival)
     - 36 of 36 (budgets from the pin)
   * - sdc
     - failed (budgets, analog ports, ``perst_n`` driver)
     - 22 of 22
   * - constrained
     - failed (analog ports)
     - 19 of 19
   * - crossings
     - failed (2,048 crossings not listed)
     - 12 of 12
   * - equiv
     - failed (scan not held)
     - 6 of 6
   * - structure
     - failed (lockup latches not listed)
     - 7 of 7
   * - electrical
     - failed (pad pins and ports)
     - failed (43 ports, the locked driver)
   * - routing
     - failed (67 ports on the bond pads)
     - failed (the same)

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup slack
     - Worst hold slack
   * - func, slow
     - +1.534 ns
     - +0.037 ns
   * - func, typical
     - +3.055 ns
     - +0.072 ns
   * - func, fast
     - +3.448 ns
     - +0.0004 ns
   * - shift, slow
     - +21.833 ns
     - +0.037 ns
   * - shift, typical
     - +22.726 ns
     - +0.072 ns
   * - shift, fast
     - +23.264 ns
     - +0.0004 ns

At the power virus's activity the chip draws 73.5 mW (46.2 mW of it in the pads, 7.9 mW in the clock tree, 17.7 mW in
sequential cells) and the static drop is 0.12% (1.46 mV) on the core supplies, fed only at the ten core supply pads,
against the limit of 1.6%. Placement holds 39,788 cells (769,021 um²) at 43.0% utilization of the 4.18 mm² core.

Two misses remain. The locked limits drive each bidirectional PCI port with ``sg13g2_buf_8``, whose Liberty allows 2.4
pF, and load it with 9.7 pF, so ``electrical`` fails on 43 ports at every corner whatever the chip does. The ``routing``
check counts the 67 signal ports, which sit on the bond pads in TopMetal2, as nets above Metal5. Both stand in
``signoff/pending``. DRC and LVS were not run on this GDS, and the RTL comparison was not run on this netlist. The fast-corner
hold margin of 0.4 ps, in both modes, is the thinnest figure of the run.
