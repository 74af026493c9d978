Integration notes
=================

Siracusa-PPB is delivered as one flat level, ``siracusa_ppb``, with its pad ring, seal ring and metal fill. The board
sees the pads of the interface description. This note lists what chip integration and board design must provide or set.
Figures come from the closing run final-12 unless another run is named.

Hand-off views
--------------

``make handoff`` (also plain ``make``) builds the views from the routed database and gathers them into
``build/handoff/``, with the PHY's views in ``build/handoff/phy/``. The folder is made anew on every call, and
``manifest.csv`` in it gives the size and SHA-256 checksum of every file, with the commit that built the folder, whether
its tree was clean, and the run name (``make handoff RUN=name``, by default the commit's short id). The target fails
when a view is missing or empty, and ``make handoff-test`` shows that failure on a copy with one view removed and one
emptied.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout with seal ring and fill
     - ``siracusa_ppb.gds``
   * - abstract
     - ``siracusa_ppb.lef``
   * - timing at the slow, typical and fast corners (functional mode)
     - ``siracusa_ppb_slow.lib``, ``siracusa_ppb_typ.lib``, ``siracusa_ppb_fast.lib``
   * - final netlist, and the same with supply pins
     - ``siracusa_ppb.v``, ``siracusa_ppb_power.v``
   * - parasitics at the three corners
     - ``siracusa_ppb_slow.spef``, ``siracusa_ppb_typ.spef``, ``siracusa_ppb_fast.spef``
   * - constraints of the functional and the scan shift mode, with propagated clocks
     - ``siracusa_ppb_func.sdc``, ``siracusa_ppb_shift.sdc``
   * - pad list (number, edge, signal, i/o cell and bond pad centre of all 87 pads)
     - ``siracusa_ppb_pads.csv``, kept in the repository as ``views/siracusa_ppb_pads.csv``
   * - PHY abstract and timing at the three corners
     - ``phy/pcie_phy.lef``, ``phy/pcie_phy_slow_1p08V_125C.lib``, ``phy/pcie_phy_typ_1p20V_25C.lib``,
       ``phy/pcie_phy_fast_1p32V_m40C.lib``
   * - PHY stand-in layout, drawn from its abstract
     - ``phy/pcie_phy_stand_in.gds``
   * - placed and routed layout, the start of any metal-only fix
     - ``siracusa_ppb.def``
   * - spare cells and Revision ID tie pairs, by group, cell and place
     - ``siracusa_ppb_spares.csv``

The netlist holds every standard cell of the routed layout, antenna diodes, tie and hold delay cells included, the nine
SRAMs, the PHY and the I/O cells of the signal and supply pads. Row fillers, bond pads, corner cells and I/O fillers are
left out, and no decap or tap cell is placed.

The slow SPEF is extracted with the kit's worst-case wire rules, the typical one with its nominal rules and the fast
one with its best-case rules, which put 1,286, 1,153 and 1,018 pF on the chip's nets on final-12. The
extractor takes the pin shapes of each I/O cell's pad pin for wire, so about 1.5 pF on each pad net is removed before
the file is written, as in the flow's own timing. The timing models are built on these parasitics.

Pads
----

The die is 2,750 um square. Each of the 87 pads is an I/O cell of the kit with a 70 x 70 um bond pad on its outer side,
whose centre lies 105 um from the die edge. The pitch is 81 um on the north edge and 87 to 88 um on the east and west
edges. On the south edge the PHY's six signal pads stand 100 um apart, its two supply pads follow at 81 um, and the
other five pads are about 228 um apart.

The pads are numbered edge by edge, west to east on the north and south edges and south to north on the east and west
edges. Going clockwise round the die from the north-west corner, the bond order is 1 to 26 (north), 50 down to 27
(east), 87 down to 75 (south) and 51 up to 74 (west). The list below is the one the final layout gives, with bond pad
centres in um from the die's lower-left corner.

.. include:: ../views/siracusa_ppb_pads.csv
   :literal:
   :start-line: 1

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Feeds
     - Full load (final-12)
     - Power virus (final-12)
   * - VDD, VSS at 1.2 V
     - 9 and 10, 14 and 15 (mid-north), 39 and 40, 61 and 62, 86 and 87
     - core ring, power mesh, SRAMs and standard cells
     - 5.9 mA (7.13 mW)
     - 53.1 mA (63.73 mW)
   * - IOVDD, IOVSS at 3.3 V
     - 4 and 5, 21 and 22, 31 and 32, 55 and 56
     - pad ring only, kept apart from the core grid
     - 5.9 mA (19.63 mW)
     - 16.3 mA (53.82 mW), with peaks of 0.66 A for about 1.6 ns
   * - VDDPHY, VSSPHY
     - 81 and 82, at the south-west corner
     - the PHY only
     - from the PHY's own data
     - from the PHY's own data

The currents are means at the typical corner. Full load is the workload's steady window of sustained traffic in both
directions, which the idle-power description defines. The power virus is taken over its whole run, memory BIST and
link training included, with every SRAM port charged as if accessed on every edge of its clock (51.25 mW of the core's
63.73 mW), as the static IR drop description gives. A VDD or VSS pad therefore carries 10.6 mA on average under the
virus. The IOVDD peak is the whole AD bus, C/BE# and PAR switching together into 10 pF each at
the fast corner.

The chip has no decoupling of its own on IOVDD. The board must place at least 3.3 nF at each of the four IOVDD and IOVSS
pairs, with low mounting inductance, as the I/O supply description derives under Decoupling. Its bounce estimate of
0.31 V assumes 3 nH for each supply pad's bond wire and lead, which the package must confirm.

PHY macro
---------

The PHY is a black box. The views in ``views/phy/`` are the project's own abstract of it, and the delivered hard macro
must replace the black box before tapeout. The chip is built against these views, so the macro must meet them.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - size and place
     - 640 x 400 um (``CLASS BLOCK``), placed R0 at the core's south-west corner, lower left at (352.8, 351.54) um on
       the die
   * - PIPE and clock pins
     - inputs, ``pclk_in`` and ``pipe_reset_n`` on Metal2 along the north edge, outputs and ``pclk`` on Metal3 along
       the east edge, at the places ``pcie_phy.lef`` gives
   * - serial, reference clock and supply pins
     - ``txp``, ``txn``, ``rxp``, ``rxn``, ``refclk_p``, ``refclk_n`` on Metal2 at the south edge, ``VDDPHY`` and
       ``VSSPHY`` at the south-west corner, each on its own pad
   * - obstructions
     - Metal1 to Metal4 over the whole macro. The chip routes signals on Metal5 and the core mesh on TopMetal1 and
       TopMetal2 across it, so those layers must stay free inside the macro
   * - outputs (``pipe_rx_data``, ``pipe_rx_datak``, ``pipe_rx_valid``, ``pipe_rx_elec_idle``, ``pipe_rx_status``,
       ``pipe_phy_status``)
     - valid 3.2 ns after ``pclk_in`` at the slow corner, 1.85 ns typical, 1.15 ns fast, into at most 0.2 pF
   * - inputs (``pipe_tx_*``, ``pipe_rx_polarity``, ``pipe_power_down``)
     - set-up 3.6 ns and hold 0.2 ns against ``pclk_in`` at every corner
   * - power states (``pipe_power_down``)
     - P0 (00b), P0s (01b), P1 (10b). Every change is acknowledged with one ``pipe_phy_status`` pulse. ``pclk`` keeps
       running in P0s and P1. The chip sets ``pipe_tx_elec_idle`` in the cycle it asks for P0s or P1 and keeps it set
       until P0 is acknowledged
   * - P0s
     - transmitter in electrical idle, receiver running. ``pipe_rx_elec_idle`` is a registered output in P0 and P0s,
       goes to 0 within 4 cycles of the line leaving electrical idle, and the receiver regains symbol lock within 16
       FTS ordered sets, which the chip's N_FTS of 32 allows for
   * - P1
     - transmitter in electrical idle, receiver's data path off, ``pipe_rx_valid`` 0, ``pipe_rx_elec_idle`` still a
       registered output with the timing of P0s. P1 is acknowledged within 4 cycles of the request, and P0 from P1
       within 125 cycles (1 us), which the L1 Exit Latency of the chip counts on. ``pclk_in`` is on the chip's wake
       branch, so it keeps running while the chip's own clock tree is stopped in L1
   * - ``pclk`` start
     - ``pclk`` runs from 4 ns after ``pipe_reset_n`` rises and stops while ``pipe_reset_n`` is low, as in the
       testbench's PHY model. A later start delays memory BIST, the link's Detect and the release of ``pci_rst_n`` by
       the same time
   * - ``pclk`` output
     - 125 MHz, driving at most 0.5 pF. The chip's wake branch, ahead of its ``pclk`` root gate, takes it back to
       ``pclk_in`` through the test multiplexer and a short buffer chain, so ``pclk_in`` runs whenever ``pclk`` does
   * - layout
     - must pass the kit's DRC on its own, density included, and its own LVS
   * - supply current
     - not modelled. The stand-in Liberty carries no real power, so the PHY's share of power and IR drop is an estimate

The abstract layout in the GDS carries stand-in fill of about 43% on Activ and Metal1 to Metal4 (51% on GatPoly) inside
the PHY's obstructions, so that the density windows over the PHY can be checked. It goes out with the black box, and the
delivered layout must reach the kit's densities with its own fill.

PCI load and edges
------------------

Every PCI pin is taken to see at most 10 pF from the board's bus isolators and PCI agents, with the pad's own pin
capacitance inside that figure. The output timing of the PCI outputs, the edges of the I/O supply description and the
IOVDD currents are computed for that load, and a heavier load invalidates them. The PCI inputs, ``pci_clk`` included,
take the edge rates of PCI's 3.3 V signalling as their input transitions, as the specification derives under PCI pin
edges. ``perst_n``, ``test_mode`` and ``scan_en`` are timed as driven by board logic. The PCI bus must use 3.3 V
signalling, since IOVDD is 3.3 V.

Clocks and resets
-----------------

``pci_clk`` must be a 33.33 MHz clock at the pad. The PHY makes ``pclk`` from its own 100 MHz reference on
``pcie_refclk_p`` and ``pcie_refclk_n``. ``perst_n`` is asynchronous.

While ``perst_n`` is low, the whole chip is in reset, the PHY is held in reset and ``pci_rst_n`` is asserted. When
``perst_n`` rises, memory BIST runs on all nine SRAMs, the A ports on ``pclk`` and then the B ports on ``pci_clk``. It
is done 97.6 us after the PHY starts ``pclk`` (PHY macro, ``pclk`` start), with ``pci_clk`` at 33.33 MHz. The link stays
in Detect and ``pci_rst_n`` stays asserted until then, and ``pci_rst_n`` is released about three PCI clocks later. The
PHY starts ``pclk`` only when it leaves reset, so the reference clock and ``pci_clk`` must run before ``perst_n`` rises.
The PCI Local Bus Specification requires RST# to stay asserted for 100 us after the clock is stable (Timing
Specification, Clock Specification, table "Clock and Reset Specifications"), so ``pci_clk`` must be stable at least 3 us
before ``perst_n`` rises.

Software asserts ``pci_rst_n`` alone through the Secondary Bus Reset bit, for as long as the bit is set. A hot reset
from the link resets both domains and asserts ``pci_rst_n``, while a link down resets the core domain alone, as the
specification gives under Resets. In test mode every domain reset is ``perst_n`` itself.

Software
--------

The Vendor ID and Device ID are placeholders (``ppb_pkg::VENDOR_ID`` and ``ppb_pkg::DEVICE_ID``) and must be set to the
assigned values before tapeout. Software must set Max_Payload_Size to 256 bytes for writes of 256 bytes to be accepted,
the Secondary Latency Timer to at least 48h for a 256-byte write to leave in one burst, and Max_Read_Request_Size to at
least 256 bytes, since the prefetch engines issue reads of up to 256 bytes.

Test
----

``test_mode`` and ``scan_en`` must be tied low on the board. In test mode the scan chains, the capture enables and the
memory BIST flags use AD pins, as the interface description gives under Test pins.

Scan shift needs ``test_mode`` and ``scan_en`` high. The ``pci_clk`` pad then clocks every flop, at up to 20 MHz
(``scan_clk``, 50 ns). The tester drives the scan inputs on ``pci_ad[7:0]`` and reads the scan outputs on
``pci_ad[15:8]``. One load takes 936 shift clocks. For capture, ``scan_en`` is low and ``pci_ad[18]`` and ``pci_ad[19]``
enable a pulse of the ``pclk`` and the ``pci_clk`` tree. The chains hold 7,482 flops and 8 lockup latches, which sit
where a chain passes from one clock tree to the other (scan stitching and scan shift check on final-12).

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in (pad)
     - Scan out (pad)
     - Flops
   * - 0
     - ``pci_ad[0]`` (51)
     - ``pci_ad[8]`` (27)
     - 936
   * - 1
     - ``pci_ad[1]`` (52)
     - ``pci_ad[9]`` (28)
     - 936
   * - 2
     - ``pci_ad[2]`` (53)
     - ``pci_ad[10]`` (29)
     - 935
   * - 3
     - ``pci_ad[3]`` (54)
     - ``pci_ad[11]`` (30)
     - 935
   * - 4
     - ``pci_ad[4]`` (57)
     - ``pci_ad[12]`` (33)
     - 935
   * - 5
     - ``pci_ad[5]`` (58)
     - ``pci_ad[13]`` (34)
     - 935
   * - 6
     - ``pci_ad[6]`` (59)
     - ``pci_ad[14]`` (35)
     - 935
   * - 7
     - ``pci_ad[7]`` (60)
     - ``pci_ad[15]`` (36)
     - 935

Memory BIST has no start pin. It runs after every rising edge of ``perst_n``. In test mode both clock trees run from the
``pci_clk`` pad, and BIST runs below their root gates, whose enables are then ``pci_ad[18]`` and ``pci_ad[19]``. With
``test_mode`` high, ``scan_en`` low and ``pci_clk`` running, a tester pulses ``perst_n`` low while ``pci_ad[19:18]`` are
low, so that no flop below the root gates is clocked when its reset ends, and then holds ``pci_ad[19:18]`` high for at
least 5,140 ``pci_clk`` cycles. ``pci_ad[16]`` then shows that BIST is done and ``pci_ad[17]`` that all nine SRAMs
passed. In functional mode, configuration register 74h holds the done bit and one pass bit for each SRAM.

Metal-only fixes
----------------

The layout holds 36 groups of spare cells and the Revision ID's eight tie pairs, so that a logic fix after the base
layers are made changes only Metal1 to TopMetal2 and their vias. The specification gives the content of a group, the
rules for clocks, scan and clock-gate enables in a fix, and the split between metal and base layers.
``siracusa_ppb_spares.csv`` is the input of a fix. It has one row per spare cell and per tie cell of the Revision ID.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``group``
     - the group's name: ``tCR`` for the lattice tile in column C and row R, a unit's name, ``pads_north``,
       ``pads_east`` and ``pads_west``, ``wake``, ``reachN``, or ``revision_id_N`` for bit N's tie pair
   * - ``set``
     - ``lattice``, ``unit``, ``pads``, ``wake``, ``reach`` or ``revision``
   * - ``instance``, ``cell``
     - the instance name in the netlist and DEF, and its library cell
   * - ``x_um``, ``y_um``, ``orient``
     - the lower-left corner and orientation, as in the DEF
   * - ``output``
     - ``open`` for a spare, ``tie`` for a tie-low that holds the group's inputs, ``drives`` or ``open`` for a
       Revision ID cell

A fix is made in this order.

1. At the release commit, ``make handoff`` must reproduce the checksums of the released manifest, the DEF and the GDS
   among them. The fix then starts from the routed database of that build.
2. The changed logic is written in the RTL, as a patch in ``eco/``, and synthesized, so that equivalence can later
   compare the fixed netlist with it. A change of the Revision ID changes ``ppb_pkg::REVISION_ID`` and the bench's
   expected value in the same patch.
3. The spares for each changed cone are taken from the nearest group with free cells of the kinds it needs, by the
   places in the inventory. Every input that a fix uses is disconnected from its tie net, and every spare output it
   uses is connected to its new net.
4. The fix script is an OpenROAD script on a copy of the routed database. It removes the wires of every touched net,
   routes those nets incrementally (``global_route -start_incremental``, the edits, ``global_route -end_incremental``,
   ``detailed_route``) and leaves every other net's wires in place.
5. The GDS is merged and sealed as for the release, and the metal fill is redone on Metal1 to TopMetal2 only. The
   Activ and GatPoly fill and every cell stay as released.
6. A sign-off configuration of the fix includes the same limits file and has a ``[frozen]`` table with the released
   DEF as its start and ``base_layers``, ``pins`` and ``outline`` kept, so that sign-off shows that no base layer
   moved.

No fix has been made on this layout, so the procedure has not yet been exercised, and the frozen table's layer names
for this kit are to be set with the first fix.

Open items
----------

* The PHY's hard macro, its layout, fill and supply current, must replace the black box and be checked against the views
  above.
* The Vendor ID and Device ID must be set.
* The package is not chosen. Its supply inductance decides the I/O bounce, and the east edge, with 11 drivers on one
  IOVDD and IOVSS pair, is the first place to add a pair.
* The chip is not signed off. The README's Status gives the open sign-off items.
