Releases
========

Each release is the routed chip of one closing run, a ``make signoff`` from a clean checkout with an empty build
folder, and is rebuilt from the commit named here. The chip is not signed off in any release.

Release 1.3
-----------

Release 1.3 is a base-layer revision of release 1.2 with no change of function, which makes the chip ready for a fix
in the metal layers alone. It adds 36 groups of spare cells (1,008 cells, 28 in each group) placed before the clock
tree and kept to the end, and drives the Revision ID (01h, as before) from eight pairs of tie cells, so that a metal
revision can change it. The hand-off folder gains the DEF and the spare inventory, and ``make checks`` gains a check of
the supply grid's current density against the kit's DC limits. The outline, the pad ring, the macro floorplan, every
register, port and timing target, and the bench are those of release 1.2. The specification (section on spare cells
and metal fixes), the design review, the Revision ID's wrapper in the RTL, the layout flow, the idle-power check and the
integration notes changed.

Its closing run is final-10, ``make signoff`` from a clean checkout of commit aebbcd3. The commits after aebbcd3
change documents, run records and the reasons in the open-item list only, so final-10 stands for the release commit.
Release 1.2 stays buildable from commit 686dd15.

Verdict
~~~~~~~

final-10 gave ``SIGNOFF OPEN siracusa_ppb (not signed off): 27 passed; open: mutants, routing, parasitics``, and the
project's checks passed, idle power (12.4% of full load) and supply current (worst segment 19.1% of its limit)
included. The run took 66 minutes. The first closing run of this layout, final-9 (commit 4a9d8aa), gave SIGNOFF FAIL on
the parasitics rows, which then went into the open-item list as a fault of the command, and its idle-power check failed
on the spare clock gates. final-10 repeated final-9's layout, with every figure and both layout pictures the same. The
run records final-9 and final-10 give the details, with the comparison against release 1.2.

The release run (release-4) is ``signoff run signoff/siracusa_ppb.toml --release`` on a clean checkout of the release
commit 2fb60e5, with final-10's build folder, since only documents, run records and the open items' reasons changed
after aebbcd3. It took 27 minutes. The release bars accept no open item, so the parasitics, routing and mutants rows
fail there, and every other check passed. It printed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 116 s
           fail slow_1p08V_125C: 1 of 44301 loaded nets have no or partial parasitics (unrouted or open?): net9190
           fail typ_1p20V_25C: 1 of 44301 loaded nets have no or partial parasitics (unrouted or open?): net9190
           fail fast_1p32V_m40C: 1 of 44301 loaded nets have no or partial parasitics (unrouted or open?): net9190
   FAIL  routing      5 of 6 items passed, 776 s
           fail top_layer: 67 nets above Metal5: pci_ad[0] on TopMetal2 at 105.000 368.000 um, pci_ad[10] on
             TopMetal2 at 2645.000 543.000 um, ... and 62 more
   FAIL  mutants      1 of 2 items passed, 1155 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  lvs          27 of 27 items passed, 1600 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL siracusa_ppb (not signed off): 28 passed; failed: mutants, routing, parasitics; not applicable:
   frozen, levels, faults

The command's lines are in ``runs/release_4_signoff.txt``. Its DRC left out the kit's extra rules, as the command
does for a release of this size, and final-10's DRC ran them with no marker. Its bench runs took 44 s, against 38 s in
final-10. ``make handoff RUN=final-10`` from the release run's checkout gave the 20 files of the table below byte for
byte, with a manifest that names run final-10 and commit 2fb60e5 on a clean tree.

The items that stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on final-10
     - Cause
   * - ``routing``, top layer (sign-off command)
     - 67 nets above Metal5, all of them signal ports on their bond pads
     - The check counts the bond pads, which are TopMetal2, as signal routing. The project's top-layer check stands in
       and passes: no signal wire or via above Metal5.
   * - ``parasitics``, three corners (sign-off command)
     - 1 of 44,301 nets (``net9190``) with partial parasitics
     - The extraction leaves pin B of ``remap12033`` apart from the other four pins of the net, which the routed layout
       joins at a Metal2 junction. The router's wiring check finds no open, and the command's LVS connects the net.
       The project's check ``make spef-nets``, added after the release commit, stands in: on final-10's hand-off
       SPEFs it finds every pin of every net joined, ``net9190`` included.
   * - ``mutants``, all modules (sign-off command)
     - 24 of 30 caught, bar 26
     - Every survivor changes no value at any pin, and the specification gives the reason for each. ``make
       tx-l0s-code`` proves survivor 6 unreachable. The command proved none of them equivalent in its time.
   * - self-heating of the clock wires (document on IR drop)
     - RMS estimate above the DC limit on 119 ``pclk`` nets (worst 224%) and 9 ``pci_clk`` nets (worst 131%)
     - The kit gives DC limits only, and no RMS limit against which self-heating could be judged.

Known faults
~~~~~~~~~~~~

Release 1.3, like the releases before it, has five faults of the secondary bus, seen at the pins with legal input.
They are mended in the RTL at commits 7ec021f and 59c6e8e, which a new layout carries (see the README). The mended
design is not released.

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen at the pins
   * - a write claimed while the last entry of the upstream burst before it is still being written
     - DEVSEL#, then neither TRDY# nor STOP#: the secondary bus hangs
   * - the first data phase of an upstream write takes the last free entry of ``u_pwu``
     - the second phase is taken with no entry free, and the next upstream write hangs the bus
   * - a master granted on the idle bus that never starts
     - passed over and granted again at once, so no other agent, the bridge included, gets the bus
   * - a GNT# given on the busy bus that meets the idle bus
     - GNT# moves to the next agent, or the bridge parks, with no clock between, so AD changes driver without a
       turnaround
   * - the grant decided in the clock after an address phase
     - rotates from the owner before it

Release 1.3's IR drop and supply current figures were judged on a finite power virus whose SRAM enables were high on
a few percent of their clock edges, and its integration notes gave a memory BIST procedure that never finishes in test
mode and a scan load of 923 clocks for chains of 936. On the mended design's layout (final-12), with the sustained
virus and every SRAM port charged as accessed on every clock edge, the drop is 0.240% on VDD and 0.289% on VSS at 1.25
times the virus's power and the worst supply segment is at 23.1% of its limit. Release 1.3's layout was not analysed
at that power. The integration notes now give the BIST procedure and a 936-clock load, which hold for both layouts.

What changed for a user
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Revision ID (class code and revision dword 06040001h)
     - 01h, a constant folded by synthesis
     - 01h, from eight tie pairs that a metal revision can change
   * - spare cells
     - none
     - 1,008 in 36 groups, listed by group and cell in ``siracusa_ppb_spares.csv``
   * - hand-off files
     - 18
     - 20, with the DEF and the spare inventory
   * - standard-cell area, utilization
     - 816,527 um2, 44.1%
     - 829,043 um2, 44.8%
   * - full load, standard cells
     - 6.52 mW
     - 6.62 mW
   * - idle over full load
     - 12.5%
     - 12.4%

Hand-off files
~~~~~~~~~~~~~~

The hand-off folder of final-10, made by ``make handoff`` in the closing run, has this manifest (run aebbcd3, commit
aebbcd3 on a clean tree). Compared with release 1.2, the chip's LEF, pad list and shift SDC and the PHY's LEF and
Liberty views did not change. The PHY's stand-in GDS was written anew from its unchanged LEF and generator, and its
header carries the date of the run.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``siracusa_ppb.gds``
     - 128,078,832
     - ``55a68290e48138c7ebd00d83a8bbf433be6aff19cb79cdc0efa7345e471006c5``
   * - ``siracusa_ppb.def``
     - 64,567,720
     - ``c576ca89e118e76ba77c9df79d835f66c5c9d8b78edffded5bed62c8369f0b76``
   * - ``siracusa_ppb.v``
     - 6,156,789
     - ``c47ffe502ed4625600f3a0a263d3f1314ec699c8b30380cf4365ae90b2cbbd1c``
   * - ``siracusa_ppb_power.v``
     - 7,500,236
     - ``8621492456e9d9d191c6559753236a5e3fda3838e24d72b8e2e46c58bda05518``
   * - ``siracusa_ppb.lef``
     - 20,322
     - ``e3df5795da749c8496263dde91312bc4caf532ac3600a0aca8f6409ec4ba9f20``
   * - ``siracusa_ppb_pads.csv``
     - 6,869
     - ``caeda495ac6d128c3a6a1f248f1106315fe4d9c50d92a75c6db9335dd9e49bf6``
   * - ``siracusa_ppb_spares.csv``
     - 73,395
     - ``90e739415b30226b32ae7090c5cfd63b42246c9e2689c40db2789986a50e006d``
   * - ``siracusa_ppb_func.sdc``
     - 90,471
     - ``51935d03fb6f46ce4fb4f682b02a89496d6a87b804234cc43ceaedeedd0bd57b``
   * - ``siracusa_ppb_shift.sdc``
     - 29,841
     - ``d11b9214de9db9c70e7b12fa12bd9d1b011a87214fa872904d6075d829dcb99c``
   * - ``siracusa_ppb_slow.lib``
     - 250,159
     - ``18abae400d025544516caddb3cf8f664f90ab5d9f90f22dcf643172cd0a7677d``
   * - ``siracusa_ppb_slow.spef``
     - 88,606,368
     - ``dc48a2fd9caa2bda432f583c838afce13e1446fdb8bb85223c5b0ce54494b658``
   * - ``siracusa_ppb_typ.lib``
     - 249,651
     - ``adc522099bde85cba631f6cfdbfafe46166471ef456cd779158213d8f704a413``
   * - ``siracusa_ppb_typ.spef``
     - 85,206,341
     - ``352aad269344eec8a915874d90092af2564fafda46b80116ba2e333bb6a643ea``
   * - ``siracusa_ppb_fast.lib``
     - 251,807
     - ``2d9a56d66df60cefb9a14dc5f8abeb56761da6536f3389868edec7e8ae4e0303``
   * - ``siracusa_ppb_fast.spef``
     - 83,425,722
     - ``22ed8ec91e10723a35469646fc00b482c87208cfe99eefc0f4bcbb72a8b89b52``
   * - ``phy/pcie_phy.lef``
     - 10,388
     - ``beca5ef2e02d7977f0d6884979a82cdef71cdffd09e2b1ca4d0dfc34e7c051ac``
   * - ``phy/pcie_phy_fast_1p32V_m40C.lib``
     - 18,875
     - ``7a887fc19328b50958cb8e132a3b6df9ad8e20c0978d446fb68eaf67c114ee58``
   * - ``phy/pcie_phy_slow_1p08V_125C.lib``
     - 18,875
     - ``61beb0b2bf7c6fb25e1d65c13ff4a2f464345f9352bd991eb09ecc8140e390b2``
   * - ``phy/pcie_phy_typ_1p20V_25C.lib``
     - 18,864
     - ``9029e9afa324aea446e4a118a7462625eb804836c09b673da78381d21fc327db``
   * - ``phy/pcie_phy_stand_in.gds``
     - 3,999,662
     - ``4b6d5ede765166a1227b7ba8191977aefc825c6e76b0a3443314264dd060f802``

Known weaknesses
~~~~~~~~~~~~~~~~

* No metal-only fix has been made on this layout, so the procedure of the integration notes is written but not
  exercised.
* A Revision ID change touches Metal2 as well as Metal1 and Via1, since the router reaches each tie pin with a Via1 and
  a short Metal2 stub.
* Release 1.2's weaknesses stand where this list does not replace them.

Release 1.2
-----------

Release 1.2 adds link state L1, entered on D3hot and by active-state power management, L2/L3 Ready after PME_TO_Ack,
and a root gate that stops the ``pclk`` tree in both, with a wake branch ahead of it, and measures idle power with ASPM
L1 enabled. It is a functional revision of release 1.1, with the outline, the pad ring and the floorplan unchanged.
The specification, the design review, the link's protocol model, the RTL, the bench, the PHY model, the idle-power
check and the metal fill changed. Its closing run is final-8, ``make signoff`` from a clean checkout of commit
1fd79d2. The commits after 1fd79d2 change documents, run records and the reasons in the open-item list only, so
final-8 stands for the release commit.

Verdict
~~~~~~~

final-8 gave ``SIGNOFF OPEN siracusa_ppb (not signed off): 28 passed; open: mutants, routing``, and the project's own
checks passed, idle power included (12.5% of full load). The run took 146 minutes. The first closing run of this
RTL, final-7 (commit 702d9b0), had failed on a check of the bench's PHY model and on one window of Metal2 fill
density. The run records final-7 and final-8 give the details.

The release run (release-3) is ``signoff run signoff/siracusa_ppb.toml --release`` on a clean checkout of the release
commit 686dd15, with final-8's build folder, since only documents, run records and the open items' reasons changed
after 1fd79d2. It took 34 minutes. The release bars accept no open item, so the routing and mutants rows fail there,
and every other check passed. It printed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1263 s
           fail top_layer: 67 nets above Metal5: pci_ad[0] on TopMetal2 at 105.000 368.000 um, pci_ad[10] on
             TopMetal2 at 2645.000 543.000 um, ... and 62 more
   PASS  gatesim      24 of 24 items passed, 1654 s
   FAIL  mutants      1 of 2 items passed, 1853 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1870 s
   PASS  lvs          27 of 27 items passed, 2028 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL siracusa_ppb (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, levels, faults

The command's lines are in ``runs/release_3_signoff.txt``. Its DRC left out the kit's extra rules, as the command
does for a release of this size, and final-8's DRC ran them with no marker. ``make handoff RUN=final-8`` from the
release run's checkout gave the 18 files of the table below byte for byte, with a manifest that names run final-8 and
commit 686dd15 on a clean tree.

The items that stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on final-8
     - Cause
   * - ``routing``, top layer (sign-off command)
     - 67 nets above Metal5, all of them signal ports on their bond pads
     - The check counts the bond pads, which are TopMetal2, as signal routing. The project's top-layer check stands in
       and passes: no signal wire or via above Metal5.
   * - ``mutants``, all modules (sign-off command)
     - 24 of 30 caught, bar 26
     - Every survivor changes no value at any pin, and the specification gives the reason for each. ``make
       tx-l0s-code`` proves survivor 6 unreachable. The command proved none of them equivalent in its time.
   * - bench time (project's figure)
     - 72 s in sign-off, against near 40 s
     - The 2 ms hot-reset hold and 26 link trainings that the specification fixes, and four ``perst_n`` pulses with
       memory BIST and training that the L1 cases added.

What changed for a user
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Link Capabilities
     - 00004411h
     - 0001CC11h (ASPM Support L0s and L1, L1 Exit Latency 4 us to less than 8 us)
   * - Link Control ASPM Control bit 1
     - stored, no effect
     - allows the bridge to ask for L1 after 1,000 idle cycles
   * - D3hot
     - the link stays in L0
     - the link goes to L1 after 1,000 idle cycles; queue entries holding read data are freed; INTx and error
       messages wait for D0
   * - PME_Turn_Off
     - answered with PME_TO_Ack
     - answered with PME_TO_Ack, then L2/L3 Ready until ``perst_n``
   * - PM_Active_State_Nak
     - consumed
     - ends a running request for L1
   * - Recovery with Extended Synch
     - 16 TS1 before Recovery.RcvrCfg
     - 1,024 TS1, as the base specification asks
   * - UpdateFC interval
     - counts while the data link layer is up
     - counts in L0 and L0s only
   * - the PHY's ``pclk_in``
     - from the end of the core's clock tree
     - from the wake branch, running while the tree is stopped in L1
   * - idle over full load
     - 27.7% with L0s
     - 12.5% with L0s and L1
   * - full load, standard cells
     - 6.27 mW
     - 6.52 mW, for a larger ``pclk`` tree (idle-power description)

Hand-off files
~~~~~~~~~~~~~~

The hand-off folder of final-8, made by ``make handoff`` in the closing run, has this manifest (run 1fd79d2, commit
1fd79d2 on a clean tree). Compared with release 1.1, the chip's LEF, pad list, shift SDC and the PHY's LEF and Liberty
views did not change.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``siracusa_ppb.gds``
     - 127,866,204
     - ``442a739f3fab72274740e281ee5db056554854585539239a193f6c9918c209a8``
   * - ``siracusa_ppb.v``
     - 6,092,575
     - ``07a87e109b2e723a505f39f5a21e3cbf0d1b32e46f96bfed2942232350ad8217``
   * - ``siracusa_ppb_power.v``
     - 7,413,708
     - ``07c5ed33ef82966fd209442c619390d4106328967393e7e8e1d3be1df5a383d2``
   * - ``siracusa_ppb.lef``
     - 20,322
     - ``e3df5795da749c8496263dde91312bc4caf532ac3600a0aca8f6409ec4ba9f20``
   * - ``siracusa_ppb_pads.csv``
     - 6,869
     - ``caeda495ac6d128c3a6a1f248f1106315fe4d9c50d92a75c6db9335dd9e49bf6``
   * - ``siracusa_ppb_func.sdc``
     - 90,309
     - ``1d772afb35fce8de87c3f69e1492a91ec265d3bfde41722a0084bbe61bfc939f``
   * - ``siracusa_ppb_shift.sdc``
     - 29,841
     - ``d11b9214de9db9c70e7b12fa12bd9d1b011a87214fa872904d6075d829dcb99c``
   * - ``siracusa_ppb_slow.lib``
     - 250,155
     - ``7fcbfeb1d82b1b3a1185d716a291c597e461015b59e1cdae54c22d2f7ea49310``
   * - ``siracusa_ppb_slow.spef``
     - 88,484,093
     - ``529e50841d6cc4e5f2613d097a1a9212c2f59d8dd865d83eaab2816176aa8d38``
   * - ``siracusa_ppb_typ.lib``
     - 250,487
     - ``c0e9e40a5891dbc10bfce81b8aa6321b2a182e9190ac28e230e7a7f1babb6e85``
   * - ``siracusa_ppb_typ.spef``
     - 85,090,541
     - ``9800c2a6f2d091ce97bddf5ee161007ba018988664b705dbbc17566dfc3567d2``
   * - ``siracusa_ppb_fast.lib``
     - 252,433
     - ``7a341cb6ef12b704e8c046c493315d87dee07ee5c28c5a5e2caff54484ed9fca``
   * - ``siracusa_ppb_fast.spef``
     - 83,312,366
     - ``d41cae3fc69deab961ab75c2aada79a670d712a4195ec437eb58be07f6d19757``
   * - ``phy/pcie_phy.lef``
     - 10,388
     - ``beca5ef2e02d7977f0d6884979a82cdef71cdffd09e2b1ca4d0dfc34e7c051ac``
   * - ``phy/pcie_phy_fast_1p32V_m40C.lib``
     - 18,875
     - ``7a887fc19328b50958cb8e132a3b6df9ad8e20c0978d446fb68eaf67c114ee58``
   * - ``phy/pcie_phy_slow_1p08V_125C.lib``
     - 18,875
     - ``61beb0b2bf7c6fb25e1d65c13ff4a2f464345f9352bd991eb09ecc8140e390b2``
   * - ``phy/pcie_phy_typ_1p20V_25C.lib``
     - 18,864
     - ``9029e9afa324aea446e4a118a7462625eb804836c09b673da78381d21fc327db``
   * - ``phy/pcie_phy_stand_in.gds``
     - 3,999,662
     - ``d722f4a226e12ad6e537a769b7b9734dd883ea0a30427d94a6aa691da04a30fe``

Known weaknesses
~~~~~~~~~~~~~~~~

* No bench run sets Extended Synch, so the 1,024 TS1 of Recovery with Extended Synch, and the UpdateFC interval, the
  replay allowance and the completion timeout under it, are not simulated. No run holds back the partner's credits
  while the link is idle. The design review lists each with its case.
* Clock-tree synthesis placed the ``pclk`` root gate in the middle of the core, among its loads, and not beside the
  PHY's ``pclk`` pin with the rest of the wake branch. Its enable meets timing with +0.543 ns at the slow corner on
  final-7's layout, which final-8 repeats (IR-drop description).
* Release 1.1's weaknesses stand where this list does not replace them. The receiver's L0s timeout to Recovery and
  ``perst_n`` in L0s now run in the bench.

Release 1.1
-----------

Release 1.1 adds active-state L0s in both directions to the link, with the PIPE path's clock stopped while a direction
is in L0s, and measures idle power with it. It is a functional revision of release 1.0: the specification, the design
review, the RTL, the bench and the idle-power check changed, and the floorplan, the pad ring, the outline and the
flow did not. The SDC gained the enable pins of clock gates in its crossing list. Its closing run is final-5, ``make
signoff`` from a clean checkout of commit 84669e0. The commits after 84669e0 add the proof that stands in for the
command on mutant survivor 6 (``make tx-l0s-code``, which reads only ``pipe_mac``, unchanged), and change documents,
run records and the reasons in the open-item list, so final-5 stands for the release commit.

Verdict
~~~~~~~

final-5 gave ``SIGNOFF OPEN siracusa_ppb (not signed off): 28 passed; open: mutants, routing``, and the project's
idle-power check failed. The run took 137 minutes.

The release run (release-2) is ``signoff run signoff/siracusa_ppb.toml --release`` on a clean checkout of the release
commit c4f575b, with final-5's build folder, since only documents, run records, the open items' reasons and the
stand-in proof changed after 84669e0. It took 41 minutes. The release bars accept no open item, so the routing and
mutants rows fail there, and every other check passed. It printed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1028 s
           fail top_layer: 67 nets above Metal5: pci_ad[0] on TopMetal2 at 105.000 368.000 um, pci_ad[10] on
             TopMetal2 at 2645.000 543.000 um, ... and 62 more
   FAIL  mutants      1 of 2 items passed, 1639 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  lvs          27 of 27 items passed, 2438 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL siracusa_ppb (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, levels, faults

The command's lines are in ``runs/release_2_signoff.txt``. ``make handoff RUN=final-5`` from the release run's
checkout gave the 18 files of the table below byte for byte, with a manifest that names run final-5 and commit
c4f575b on a clean tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on final-5
     - Cause
   * - ``routing``, top layer (sign-off command)
     - 67 nets above Metal5, all of them signal ports on their bond pads
     - The check counts the bond pads, which are TopMetal2, as signal routing. The project's top-layer check stands in
       and passes: no signal wire or via above Metal5.
   * - ``mutants``, all modules (sign-off command)
     - 25 of 30 caught, bar 26
     - Survivor 6 differs from the design only in a state code that ``tx_l0s`` never holds, and the command's proof
       did not finish. ``make tx-l0s-code`` proves the code unreachable.
   * - idle standard-cell power (project's check)
     - 27.7% of full load with ASPM L0s (1.73 mW against 6.27 mW), limit 15%; 42.8% in L0
     - The root clock trees and the registers that must run while the link is up take most of what is left in L0s.
       Four attempts are recorded in the idle-power description.

What changed for a user
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Link Capabilities
     - 00100011h (no ASPM, link-active reporting set)
     - 00004411h (ASPM Support L0s, L0s Exit Latency 512 ns to 1 us, no link-active reporting)
   * - Link Control ASPM Control
     - reads 0
     - bits 1:0 read and write, bit 0 allows L0s entry
   * - Link Status Data Link Layer Link Active
     - set while the data link layer is up
     - 0, as an upstream port must have it
   * - N_FTS in training sets
     - 255
     - 32
   * - received EIOS in L0
     - Recovery
     - receiver L0s
   * - replay timer
     - 360 or 630 cycles
     - 432 or 702 cycles (8,560 or 8,830 with Extended Synch)
   * - completion timeout, UpdateFC interval with Extended Synch
     - 57 to 65 us, 30 us
     - 0.52 ms, 120 us

Hand-off files
~~~~~~~~~~~~~~

The hand-off folder of final-5, made by ``make handoff`` in the closing run, has this manifest (run 84669e0,
commit 84669e0 on a clean tree). Compared with release 1.0, every view of the chip but its LEF, pad list and shift
SDC changed. The PHY's LEF and Liberty views did not, and its stand-in GDS was drawn anew.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``siracusa_ppb.gds``
     - 122,386,308
     - ``cf5b9bef587532a381b91e9894c0c3a2cf35d23dcb2b068a97678441d6485eb1``
   * - ``siracusa_ppb.v``
     - 5,962,876
     - ``25812fd7cdfab331f3bf50cadf2f12a6032a152af09859aa02e67e18cc59962d``
   * - ``siracusa_ppb_power.v``
     - 7,243,899
     - ``ef3fb5217b329691ddb7caa318ad61a5dcf48e1717cc9297bd3fbb4d6fbfd69f``
   * - ``siracusa_ppb.lef``
     - 20,322
     - ``e3df5795da749c8496263dde91312bc4caf532ac3600a0aca8f6409ec4ba9f20``
   * - ``siracusa_ppb_pads.csv``
     - 6,869
     - ``caeda495ac6d128c3a6a1f248f1106315fe4d9c50d92a75c6db9335dd9e49bf6``
   * - ``siracusa_ppb_func.sdc``
     - 90,355
     - ``6ef68c09ac7aa2051d482e012992c43ec4c9ac768ff7bc8227b889384e98e8b4``
   * - ``siracusa_ppb_shift.sdc``
     - 29,841
     - ``d11b9214de9db9c70e7b12fa12bd9d1b011a87214fa872904d6075d829dcb99c``
   * - ``siracusa_ppb_slow.lib``
     - 252,672
     - ``ccbb851e4333f59dd95d4949c82ad8396f703bd5ea88d87a5ebeb16b3982f4e3``
   * - ``siracusa_ppb_slow.spef``
     - 86,872,109
     - ``a7072466084de3ac5851e0544a074f23b706c55415970af7504d5f23eb95be89``
   * - ``siracusa_ppb_typ.lib``
     - 250,498
     - ``b133cfa721721a511ea91584b12f8c39d2a96e9f1c30bdc353010cd5748ce900``
   * - ``siracusa_ppb_typ.spef``
     - 83,512,822
     - ``713d4a9587e94260fcdf96f2846db0888dc06d3921bd99f46b5c757a856d9357``
   * - ``siracusa_ppb_fast.lib``
     - 254,273
     - ``702a142d9f8cf94110755f721b615755d3954f66fdac456c3e2f2b377cdef204``
   * - ``siracusa_ppb_fast.spef``
     - 81,742,079
     - ``0bbacb0137fdc84d486de030c9ef3d3b43be1645d38f699b372e9b44cf27f6e3``
   * - ``phy/pcie_phy.lef``
     - 10,388
     - ``beca5ef2e02d7977f0d6884979a82cdef71cdffd09e2b1ca4d0dfc34e7c051ac``
   * - ``phy/pcie_phy_fast_1p32V_m40C.lib``
     - 18,875
     - ``7a887fc19328b50958cb8e132a3b6df9ad8e20c0978d446fb68eaf67c114ee58``
   * - ``phy/pcie_phy_slow_1p08V_125C.lib``
     - 18,875
     - ``61beb0b2bf7c6fb25e1d65c13ff4a2f464345f9352bd991eb09ecc8140e390b2``
   * - ``phy/pcie_phy_typ_1p20V_25C.lib``
     - 18,864
     - ``9029e9afa324aea446e4a118a7462625eb804836c09b673da78381d21fc327db``
   * - ``phy/pcie_phy_stand_in.gds``
     - 3,999,662
     - ``f1b54173b99da023878fb1925eddf3b69e2bafdc6315fe0553a7cfadcd15f856``

Known weaknesses
~~~~~~~~~~~~~~~~

* The receiver's L0s timeout to Recovery, the UpdateFC interval, the replay allowance and the completion timeout under
  Extended Synch, and the idle condition of a TLP that waits only for credits, run in no bench run.
* Release 1.0's weaknesses below stand, apart from the idle-power figures, which are now final-5's.

Release 1.0
-----------

Release 1.0 is the routed chip of the closing run final-4, which is ``make signoff`` from a clean checkout of commit
afb6aac with an empty build folder. Its RTL is the frozen RTL with the branch clock gates, the one change after the
freeze that the specification records. The commits after afb6aac change documents, run records and the reasons in
the open-item list only, so final-4 stands for the release commit.

Verdict
~~~~~~~

The chip is not signed off. final-4 gave ``SIGNOFF OPEN siracusa_ppb (not signed off): 29 passed; open: routing``,
and the project's idle-power check failed.

The release run (release-1) is ``signoff run signoff/siracusa_ppb.toml --release`` on a clean checkout of the release
commit 2819a0c, with final-4's build folder, since nothing but documents and the open items' reasons changed after
afb6aac. It took 41 minutes. The release bars accept no open item, so the routing row fails there, and every other
check passed. It printed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 677 s
           fail top_layer: 67 nets above Metal5: pci_ad[0] on TopMetal2 at 105.000 368.000 um, pci_ad[10] on
             TopMetal2 at 2645.000 543.000 um, ... and 62 more
   PASS  drc          3 of 3 items passed, 2012 s
   PASS  lvs          27 of 27 items passed, 2448 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL siracusa_ppb (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

The command's lines are in ``runs/release_1_signoff.txt``.

The items that stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on final-4
     - Cause
   * - ``routing``, top layer (sign-off command)
     - 67 nets above Metal5, all of them signal ports on their bond pads
     - The check counts the bond pads, which are TopMetal2, as signal routing. The project's top-layer check stands in
       and passes: no signal wire or via above Metal5.
   * - idle standard-cell power (project's check)
     - 40.5% of full load (2.59 mW against 6.40 mW), limit 15%
     - The PIPE path must run in every cycle of L0, and with its share of the ``pclk`` tree it takes about 20% of
       full load. Three attempts at gating are recorded in the idle-power description.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` gathers the views of the routed database into ``build/handoff/`` with a manifest of sizes and SHA-256
checksums. The release's folder was made by ``make handoff RUN=final-4`` from the release run's checkout, and its
manifest names run final-4 and commit 2819a0c on a clean tree. Its 18 files are the same, byte for byte, as those of
final-4's own folder, whose manifest names commit afb6aac.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``siracusa_ppb.gds``
     - 122,046,994
     - ``5a27cdc07914d9fc824c476be7d317e104b20d544dce3597db078d3904e739bc``
   * - ``siracusa_ppb.v``
     - 5,901,125
     - ``c60507978387472401b6224e5b5243eb28cac17deb87f6572abd4b5d363fca93``
   * - ``siracusa_ppb_power.v``
     - 7,175,758
     - ``32ef64bde798154014e99d70ed6bccd806c79c72830704bbfc542d20fadc314f``
   * - ``siracusa_ppb.lef``
     - 20,322
     - ``e3df5795da749c8496263dde91312bc4caf532ac3600a0aca8f6409ec4ba9f20``
   * - ``siracusa_ppb_pads.csv``
     - 6,869
     - ``caeda495ac6d128c3a6a1f248f1106315fe4d9c50d92a75c6db9335dd9e49bf6``
   * - ``siracusa_ppb_func.sdc``
     - 90,109
     - ``ce8472a9be070f6d61cc49d8f644c097b444dbd0bbfc8df71e3fc6b695a6cfc9``
   * - ``siracusa_ppb_shift.sdc``
     - 29,841
     - ``d11b9214de9db9c70e7b12fa12bd9d1b011a87214fa872904d6075d829dcb99c``
   * - ``siracusa_ppb_slow.lib``
     - 248,684
     - ``503301f0c80ad304edb9df347872daabadbe9ff303428570908b91799e8ffadc``
   * - ``siracusa_ppb_slow.spef``
     - 86,758,923
     - ``c770eabd34da2b52ed25cf678ba6a1f2d0894e0661e3d5870a28ae047ec02f9f``
   * - ``siracusa_ppb_typ.lib``
     - 250,455
     - ``694b490bc95f03e8bcaec0c07af876c6bba9daa78c3831c0d10631312464d0c7``
   * - ``siracusa_ppb_typ.spef``
     - 83,469,917
     - ``00a063e1aeb6a823c3f497c90d2014d9055ff10abcc2aee204f26a6b65cc14cf``
   * - ``siracusa_ppb_fast.lib``
     - 253,051
     - ``79232b78da6869934792834b93d1d4dec32a24e8a09515f86c274f74710f8ca7``
   * - ``siracusa_ppb_fast.spef``
     - 81,710,277
     - ``df2c67c716c16d701589989452aec658861ee8ffba464efbdc3a24bb1abed2dd``
   * - ``phy/pcie_phy.lef``
     - 10,388
     - ``beca5ef2e02d7977f0d6884979a82cdef71cdffd09e2b1ca4d0dfc34e7c051ac``
   * - ``phy/pcie_phy_fast_1p32V_m40C.lib``
     - 18,875
     - ``7a887fc19328b50958cb8e132a3b6df9ad8e20c0978d446fb68eaf67c114ee58``
   * - ``phy/pcie_phy_slow_1p08V_125C.lib``
     - 18,875
     - ``61beb0b2bf7c6fb25e1d65c13ff4a2f464345f9352bd991eb09ecc8140e390b2``
   * - ``phy/pcie_phy_typ_1p20V_25C.lib``
     - 18,864
     - ``9029e9afa324aea446e4a118a7462625eb804836c09b673da78381d21fc327db``
   * - ``phy/pcie_phy_stand_in.gds``
     - 3,999,662
     - ``d8aa54d931a7bd1a8ae04dda98730893cddc7caadbd99ee201ec94636727f61d``

The integration notes describe each view, the pads, the supplies, the PHY's views and the test access.

Known weaknesses
~~~~~~~~~~~~~~~~

* The PHY is a black box. Its views are the project's own, its layout in the GDS is a stand-in drawn from its
  abstract, with stand-in fill, and its power is only what its Liberty states. DRC and LVS cover the chip around it,
  and the VDDPHY and VSSPHY drop figures are estimates. The delivered macro must meet the views and pass the kit's
  rules on its own.
* The sign-off command's top-layer item stays open on the bond pads, as above.
* Idle power misses its limit, as above. Idle is 37.2% of the power virus's standard-cell power.
* The power tool counts the internal power of a scan flop's clock pin twice (its unconditional group and its
  conditional groups), which raises every standard-cell power figure. Without the duplicate group the ratio was
  slightly worse on final-1 (60.6% against 56.7%). The figures given are the tool's, uncorrected.
* The power virus enables each SRAM port in only a few percent of its cycles. With every port accessed at its rate the
  static drop would still be about 0.55% at 1.25 times the virus's power, by scaling (an estimate).
* IR drop is static at the typical corner. Dynamic drop and package resonance were not analysed.
* The I/O supply bounce (about 0.31 V with four pairs) is a calculation from the pads' Liberty and an assumed 3 nH
  per supply pad. The package is not chosen.
* Four of 30 mutants and two of 20 control mutants survive the bench, each listed in the specification with the
  reason it cannot change a pin.
* Typical-only views: paths through the analog pads are estimates.
