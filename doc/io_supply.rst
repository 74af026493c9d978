I/O supply
==========

The pad ring has its own supply, IOVDD and IOVSS, on four pairs of pads and the ring's own rails, kept apart from the core
grid. It is sized for the worst case that the PCI bus can produce: the whole AD bus, C/BE# and PAR (37 drivers) switching
in the same direction on one clock edge into the board's 10 pF per pin.

Method
------

The paper on I/O driver switching noise measurement and modeling (Introduction) gives the noise of N drivers switching
together as N times the effective inductance of the supply path times each driver's rate of change of current. The same
paper (Conclusions) finds that the noise is carried by the return currents on the I/O supply and ground, so IOVSS takes
the same bounce as IOVDD and is sized alike. The current step of one driver follows from the pad's own Liberty at the
fast corner, where edges are sharpest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - I/O supply at the fast corner
     - 3.6 V
     - ``sg13g2_io_fast_1p32V_3p6V_m40C``
   * - fall transition of ``sg13g2_IOPadInOut16mA`` into 10 pF (10% to 90%)
     - 1.61 ns
     - same library, ``pad`` pin
   * - current of one driver during the edge, 10 pF x 0.8 x 3.6 V / 1.61 ns
     - 17.9 mA
     -
   * - rate of change of current of one driver, 17.9 mA / 1.61 ns
     - 11.1 mA/ns
     -
   * - drivers switching together
     - 37
     - AD[31:0], C/BE#[3:0], PAR
   * - inductance of one supply pad's path (bond wire and package lead)
     - 3 nH, assumed
     - no package is chosen yet

Result
------

The ring's rails join all four pairs, so with the rails taken as ideal the 37 drivers share four paths. A side's own
drivers see mostly its own pads, so the local figure is also given.

.. list-table::
   :header-rows: 1

   * - Case
     - Drivers
     - Pairs
     - Effective inductance
     - Noise on IOVDD or IOVSS
   * - whole ring, rails ideal
     - 37
     - 4
     - 0.75 nH
     - 0.31 V (8.6% of 3.6 V)
   * - whole ring with two pairs
     - 37
     - 2
     - 1.5 nH
     - 0.62 V (17%)
   * - north edge alone (AD[31:16], C/BE#[3:2])
     - 18
     - 2
     - 1.5 nH
     - 0.30 V
   * - east edge alone (AD[15:8], C/BE#[1:0], PAR)
     - 11
     - 1
     - 3 nH
     - 0.37 V
   * - west edge alone (AD[7:0])
     - 8
     - 1
     - 3 nH
     - 0.27 V

Four pairs keep the bounce near 0.3 V, which is inside the PCI input noise margin at 3.3 V signalling (about 0.5 V at
the low threshold), while two pairs would not. The east edge carries the most drivers on one pair and is the first place
to add a pair if the package's inductance comes out above 3 nH. These figures are estimates from the formula and the
pads' Liberty. No simulation of the ring or measurement was made, and the package inductance must be confirmed when the
package is chosen.
