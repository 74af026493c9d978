Hold at the PCI interrupt inputs and the flow's own timing (route-7 and route-8)
===============================================================================

Source: commit f45daec, the first layout with clock gates on every register group (route-7), and the same RTL with
this commit's flow scripts (route-8). Checks run on route-7: size, equiv, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, parasitics, corners, slack, clocks, electrical, sdc, constrained and exceptions.
On route-8 only slack was run. DRC, LVS and the RTL comparison were not run on either.

Route-7 passed everything but ``slack`` (and the two items listed as open), which failed on four input paths at the
slow corner:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/slow_1p08V_125C: -0.082216 ns (at least 0), pci_int_n[1] to
             u_core.u_pci_io.int_n_q[1]$_DFF_PN1_/D; 4 of 15842 endpoints miss, by 0.1835 ns in all

The path is a pad, an inverter and the flop, 0.57 ns after the 2 ns input hold budget, against a ``pci_clk`` tree that
reaches the flop 2.92 ns after the pin. The ECO stage had reported this path as met by more than 0.48 ns, for two
reasons.

* The flow's extraction puts about 1.5 pF on the node of each i/o cell's pad pin (1.62 pF on ``pci_int_n[1]``),
  because it takes the pin's shapes for wire. Sign-off's extraction does not. The slow input edge made every port
  path look later in the flow. The same error made the flow read ``pci_clk`` setup at -1.18 ns where sign-off passes.
* No stage after the tree propagated the clocks. Each stage reads the constraints again, which leave clocks ideal,
  so every repair after the tree, the ECO's hold repair included, worked without the tree's skew. The 0.2 ns hold
  margin of the ECO stage had covered that on earlier runs.

The flow now drops the pad pin nodes' capacitance from its own parasitics before the timer reads them (67 nodes), and
sets propagated clocks in every mode once the tree stands, in the tree, route, ECO, power and view stages. With real
arrivals the flow reads hold about 0.04 ns better than sign-off, so the ECO margin came down to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow timing
     - ECO hold margin
     - Hold buffers from the ECO
     - Sign-off setup slack
     - Sign-off hold slack
   * - route-6 (db32cf4, before gating)
     - ideal clocks, pad pins at 1.5 pF
     - 0.2 ns
     - 4,441
     - +1.568 ns
     - +0.056 ns
   * - route-7 (f45daec)
     - ideal clocks, pad pins at 1.5 pF
     - 0.2 ns
     - not counted
     - +1.272 ns
     - -0.082 ns
   * - route-8, first try
     - propagated, pad pins dropped
     - 0.2 ns
     - 6,330
     - +1.446 ns
     - +0.165 ns
   * - route-8
     - propagated, pad pins dropped
     - 0.1 ns
     - 649
     - +1.445 ns
     - +0.100 ns

The flow's post-ECO report now reads ``pci_clk`` setup at +2.35 ns at the slow corner instead of -1.18 ns.
