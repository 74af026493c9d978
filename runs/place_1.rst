Placement of the first full netlist (place-1, place-2)
======================================================

The first run of the whole chip through detailed placement (commit 08f7349, ``make place``) placed 40,875 standard
cells (0.76 mm²) with 7,354 scan flops in eight chains of 919 to 920 flops and eight lockup latches, at 42.8%
utilization of the 2,044.8 x 2,045.0 um core. At the slow corner every register path met timing (``pclk`` +1.25 ns,
``pci_clk`` +0.81 ns) but one path from a pin to a pin did not::

    Startpoint: perst_n (input port)
    Endpoint: pci_rst_n (output port)
    slack (VIOLATED)                      -13.3

In test mode every domain reset comes straight from the ``perst_n`` pin. The bypass was written as a ternary, which
synthesis built as a mux with an extra term, so case analysis on ``test_mode`` could not cut the pin-to-pin path in
functional mode. The four bypasses now go through ``reset_mux``, a wrapper around a library mux (commit 9f29b6f), and
the path is gone in functional mode.

.. list-table::
   :header-rows: 1

   * - Run
     - ``pclk`` worst setup slack
     - ``pci_clk`` worst setup slack
     - ``perst_n`` to ``pci_rst_n``
   * - place-1
     - +1.25 ns
     - +0.81 ns
     - -13.3 ns
   * - place-2
     - +1.93 ns
     - +0.27 ns
     - not timed in functional mode

Before setup repair, a path in ``tl_rx`` from the first header word to the routing decision ran through ten a221oi
gates and missed by 0.57 ns. Repair closed it, but it is the first candidate for restructuring if the routed design
loses slack there. The worst ``pci_clk`` paths start at the PCI pins (15 ns input delay) and end in ``pci_io``.
