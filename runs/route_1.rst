First routed chips and whole sign-off runs (route-1, route-3)
=============================================================

The placed chip was taken through clock trees, routing, an ECO stage, fillers, the GDS merge, seal ring and fill, and
the whole sign-off was run on it (``signoff run signoff/siracusa_ppb.toml``, both modes, every check).

route-1 failed in most groups. The causes and fixes::

    FAIL  slack   output_setup/func/slow_1p08V_125C: -12.664 ns (at least 0), perst_n to pci_rst_n
    FAIL  grid    connected/IOVDD: 28 pins and shapes are cut off: IO_FILL_IO_SOUTH_0_5/iovdd ...
    FAIL  grid    connected/VDDPHY: 3 pins and shapes are cut off: u_phy/VDDPHY ...
    FAIL  lvs     opens: 4 opens: IOVDD is in 2 pieces ...
    FAIL  drc     rule/AFil.g2, rule/M1.j, rule/M1Fil.h, rule/M2.j (density)

* The pin-to-pin reset bypass was cut by putting it through a library mux (``reset_mux``).
* The PHY's own section of the pad ring broke the I/O ring rails. IOVDD and IOVSS are now bridged across the breaks on
  TopMetal2, and VDDPHY and VSSPHY reach the PHY's pins on Metal3 and Metal4.
* Metal and active fill is added in tiles all over the die, outside the macros, before the GDS is written.

route-3 passed placement, parasitics, slack (36 of 36 items), antenna, corners, grid (15 of 15), clocks, exceptions,
macros, power, gatesim (20 of 20), ir and lvs (27 of 27)::

    PASS  slack        36 of 36 items passed
    PASS  ir           4 of 4 items passed      VDD 0.15 %, VSS 0.13 % at the power virus's power
    PASS  lvs          27 of 27 items passed

Its configuration still lacked the crossing list, the scan insertion and the analog ports, and its constraints still
gave the PCI budgets from the mean arrival at the registers, so crossings, equiv, sdc and constrained failed there. These
were corrected in the project's configuration and constraints, and route-4 was built from them.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - route-1
     - route-3
   * - worst setup slack, functional mode
     - -12.66 ns (``perst_n`` to ``pci_rst_n``)
     - +2.45 ns
   * - worst hold slack, fast corner
     -
     - +0.22 ns
   * - worst setup slack, shift mode
     -
     - +19.88 ns
   * - static IR drop VDD / VSS (limit 1.6%)
     - not run
     - 0.15% / 0.13%
   * - LVS
     - 4 opens
     - clean

The DRC of route-3 finished after the other checks::

    FAIL  drc   3 of 14 items passed
      rule/M3.b: 197 of 'Min. Metal3 space or notch: 0.21 um' at (394.60, 1653.45) ...
      rule/AFil.g, AFil.g2, M1Fil.h, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: density under 35% globally or 25% in an
      800 x 800 um window

The spacing markers lie along the seam of the two turned prefetch SRAMs, which the plan abutted 0.17 um apart, so the
macros' own Metal3 edge shapes face each other too closely. ``u_pf_ram1`` now stands 5 um higher (commit 75ae047).
The density markers ask for more fill: the fill script leaves too little Activ and metal in the windows around the
macros. The seam fix has not been through DRC yet, and the density is still open.
