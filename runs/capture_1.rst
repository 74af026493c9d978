Capture timing in the shift mode (capture-1)
============================================

Source: the route-6 database (commit db32cf4) with the constraints of this commit. Checks run: ``slack``,
``constrained``, ``exceptions``, ``sdc``, ``clocks``, ``electrical`` and ``crossings``. Not run: everything else.

Until this run the shift mode held ``scan_en`` at 1 by case analysis, so only the scan paths were timed in test mode.
Capture, in which ``scan_en`` is low and the functional paths are clocked from the ``pci_clk`` pad through both trees,
was timed nowhere. The shift constraints now leave ``scan_en`` free, so both phases are timed in the one mode.

The first attempt removed only the case analysis, and two checks failed:

.. code-block:: text

   FAIL  sdc          21 of 22 items passed
           fail driver/shift: scan_en: driven by sg13g2_buf_8, and no [[timing.port]] gives its driver
   FAIL  constrained  17 of 19 items passed
           fail input_delay/shift: 1 inputs have no set_input_delay: scan_en
           fail endpoints/shift: 7411 endpoints are unconstrained: u_core.u_cfg_space.bc_discard_serr$_DFFE_PN0P_/SCE, ...

``scan_en`` then became a timed input, with the PCI inputs' budget from ``scan_clk`` (15 ns late, 2 ns early) and its
own port entry in the configuration. The second attempt passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          22 of 22 items passed
   PASS  crossings    14 of 14 items passed
   figures: setup_slack_ns=1.5681 hold_slack_ns=0.055716 timed_endpoints=45431

.. list-table::
   :header-rows: 1

   * - Shift mode
     - ``scan_en`` held at 1
     - ``scan_en`` free
   * - timed endpoints (both modes)
     - 38,020
     - 45,431
   * - setup slack, slow corner
     - +22.0 ns
     - +6.60 ns
   * - hold slack, fast corner
     - +0.056 ns
     - +0.056 ns

The worst hold path is the same in both: ``u_core.u_pci_io.int_n_q[2]`` to the first stage of the interrupt
synchronizer in ``tl_tx``, from the ``pci_clk`` tree to the ``pclk`` tree, which capture now times with both trees
pulsed together. ``electrical`` stays open for the PCI pins' capacitance, as before.
