Static IR drop
==============

The core supplies VDD and VSS enter the chip only at the five VDD and five VSS core supply pads. Each pad has a landing
strap onto the core ring, and the ring feeds the TopMetal1 and TopMetal2 mesh, the SRAM stripes and the Metal1 rails, as
the specification describes under Power grid. The specification's limit is a static drop of 2% of the supply on each net
at 1.25 times the power virus's power. Static drop is proportional to current, so sign-off applies it as 1.6% at the
virus's own power (``ir_drop_pct`` in the locked limits). The I/O supply is a separate net and is treated in the I/O
supply description.

All figures below come from the closing run final-4 (commit afb6aac) unless another run is named. The drop maps
and the figures of the drop are redrawn from a run's ``ir`` folder by ``make ir-maps IR_RUN=<sign-off folder>``, which
also prints the worst pin and the 1.25 times figure of each net.

Power virus
-----------

The report on power oscillation in LLM inference workloads and GPU power-delivery resonance (II.B, The LLM-PDN Resonance
Problem) cites synthetic stressors, tuned to a supply network's resonance, that gave about twice the droop of real
workloads. The IR analysis is therefore run on a synthetic load built to exceed any real traffic, not on the workload.
The testbench run ``+test=power_virus`` does the following after the link is up:

* 16 blocks of host memory are preset with alternating data (``5555_5555h``, ``AAAA_AAAAh``), so every AD line and every
  SRAM data bit toggles on each data phase.
* Eight upstream threads, two per PCI bus master, each repeat a 256-byte Memory Read Multiple and a 256-byte posted
  write, which keeps all eight delayed-transaction entries prefetching and the PCI bus saturated.
* Downstream, six rounds of eight back-to-back 256-byte posted writes alternate between the memory and prefetchable
  windows, each round followed by two 64-DW reads.

Sign-off runs the power check on the final netlist with extracted parasitics, in mode ``func`` at the typical corner,
and takes the activity of the whole run. The table sets the result against the full-load window of the workload run,
as the idle-power check on final-4 measures it.

.. list-table::
   :header-rows: 1

   * - Group
     - Power virus (final-4)
     - Full load (final-4)
     - Supply
   * - registers
     - 6.12 mW
     - 3.62 mW
     - VDD, VSS
   * - combinational logic
     - 1.06 mW
     - 0.56 mW
     - VDD, VSS
   * - clock tree and clock gates
     - 4.42 mW
     - 2.22 mW
     - VDD, VSS
   * - nine SRAMs
     - 0.44 mW
     - 0.26 mW with the PHY
     - VDD, VSS
   * - PHY (stand-in, estimate)
     - 0.021 mW
     -
     - VDDPHY, VSSPHY
   * - pads
     - 47.45 mW
     - 19.63 mW
     - mostly IOVDD, IOVSS
   * - total
     - 59.52 mW
     - 26.29 mW
     -

The core draws 12.04 mW under the virus, or 10.0 mA at 1.2 V, which is 1.8 times the standard-cell power at full load
and 2.4 times its pad power. The clock trees take less than on final-2 (5.72 mW), because the branch clock gates now
stop whole units and their SRAM clocks whenever they wait. Leakage (0.012 mW) is included in the groups. Glitch power is left out, because the activity
comes from a simulation without cell delays.

Feed points
-----------

The layout flow's power step finds one feed point for each core supply pad, in the middle of the widest overlap of its
landing straps with the pad's own pin, and writes them to ``build/backend/power/sources.toml``. The sign-off
configuration holds the same ten points as its IR sources. Pad numbers are those of the pad list.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad
     - Edge
     - Layer
     - x, y (um)
   * - VDD
     - 9 (``u_pad_vdd_0``)
     - north
     - TopMetal2
     - 986.66, 2461.00
   * - VDD
     - 14 (``u_pad_vdd_4``), the mid-north pair
     - north
     - TopMetal2
     - 1392.66, 2461.00
   * - VDD
     - 39 (``u_pad_vdd_1``)
     - east
     - TopMetal2
     - 2461.00, 1395.66
   * - VDD
     - 86 (``u_pad_vdd_2``)
     - south
     - TopMetal2
     - 1991.66, 289.00
   * - VDD
     - 61 (``u_pad_vdd_3``)
     - west
     - TopMetal2
     - 289.00, 1220.66
   * - VSS
     - 10 (``u_pad_vss_0``)
     - north
     - TopMetal1
     - 1072.50, 2441.00
   * - VSS
     - 15 (``u_pad_vss_4``), the mid-north pair
     - north
     - TopMetal1
     - 1473.50, 2441.00
   * - VSS
     - 40 (``u_pad_vss_1``)
     - east
     - TopMetal2
     - 2441.00, 1476.92
   * - VSS
     - 87 (``u_pad_vss_2``)
     - south
     - TopMetal1
     - 2272.40, 309.00
   * - VSS
     - 62 (``u_pad_vss_3``)
     - west
     - TopMetal2
     - 309.00, 1302.38

The analysis is static, with each feed point held at its ideal supply, and uses the kit's layer resistances.

Result
------

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop at the virus's power
     - Limit
     - At 1.25 times that power
     - Limit
     - Worst pin (x, y in um)
   * - VDD
     - 0.781 mV (0.065%)
     - 1.6%
     - 0.976 mV (0.081%)
     - 2%
     - 878.6, 959.8 (a hold buffer)
   * - VSS
     - 1.022 mV (0.085%)
     - 1.6%
     - 1.278 mV (0.107%)
     - 2%
     - 1041.1, 714.7 (``u_pipe_mac`` register)
   * - VDDPHY (estimate)
     - 0.019 mV
     - 1.6%
     - 0.024 mV
     - 2%
     - PHY pin
   * - VSSPHY (estimate)
     - 0.012 mV
     - 1.6%
     - 0.015 mV
     - 2%
     - PHY pin

Sign-off's ``ir`` check passes on final-4, and both core nets keep a margin of about 19 times. The figures of the
earlier layouts were 0.912 mV on VDD and 0.958 mV on VSS on final-1, and 0.954 and 1.010 mV on final-2, whose
landing straps were split into pieces with less metal.

.. figure:: ir_drop_vdd.png
   :width: 333

   Static drop of VDD under the power virus (final-4), worst pin in each 25 um tile, from 0 (dark blue) to 1.1 mV
   (red). White squares mark the feed points and the cross the worst pin. The dots along the ring are the pads' own
   supply pins. Blank areas are macros, which the analysis reports at their pins only.

.. figure:: ir_drop_vss.png
   :width: 333

   Static drop of VSS under the power virus (final-4), on the same scale.

Hot spots
---------

Both nets peak in the link layer between the PHY's north-east corner, ``u_rc_ram`` and the two link SRAMs. VSS peaks
at x 1,010 to 1,090 um, y 700 to 750 um, and VDD over a wider area from x 860 to 1,330 um and y 700 to 1,200 um. The
400 x 200 um at x 1,000 to 1,400 um and y 600 to 800 um hold the PIPE registers of ``u_pipe_mac``, which are clocked
on every ``pclk`` cycle, and the clock-tree buffers that feed them. They take 1.67 mW, of which 1.07 mW is
``u_pipe_mac`` and 0.39 mW clock buffers, about 7.5 times the mean standard-cell power density of the core. It is also
the part of the core furthest from a feed point, because the south edge has no core supply pad west of pad 86 (x 2,015
um), where the PHY's eight pads and the reset and test pads take the ring. The nearest feeds are 775 um away for VDD
and 930 um for VSS.

The clock trees are gated at their roots by the branch gates, and the drop map was read around them on final-4 for a
clump of clock buffers. The 14 branch gates are placed among their loads, spread over the core, and see 0.26 to 0.66
mV of VSS drop. The ``pclk`` root gate (1367, 1357 um), the test clock multiplexer (1554, 1478 um) and the ``pci_clk``
root gate (1528, 1614 um) see 0.39 to 0.53 mV, against a mean of 0.37 mV over the core's VSS pins. Within 100 um of
the ``pclk`` root gate, 24 clock buffers and the cells around them draw 0.23 mW, 2.7 times the core's mean density and
a third of the link layer's, with a worst drop of 0.63 mV. This is no hot spot, so no gate or buffer was moved.

Two faults were cleared on the way to these figures, both recorded in the grid-1 run record. The north and south pads
first reached the core only along the pad ring's rails, and the sources were ring points that no flow step wrote. The
landing straps at each of the ten pads, with their TopVia2 arrays, took the drop on the route-6 netlist (74.2 mW) from
0.13% to 0.108% on VDD and 0.122% on VSS. The grid halo of the turned SRAMs also cut the inner VSS ring along the east
and west edges, and the turned SRAMs' grid now has no halo on its long sides. No further strap, via array or clock
buffer spreading was added for the link-layer spot, since its drop is a nineteenth of the limit.

Release 1.1
-----------

Release 1.1 adds L0s and puts the PIPE path below two branch gates of its own, ``BRANCH_PIPE_TX`` and
``BRANCH_PIPE_RX``. Its closing run final-5 (commit 84669e0) ran the same power virus, which keeps the link in L0,
so both gates are open in nearly every cycle of it. Sign-off's power check gave 59.2 mW for the chip, pads included, and the drop stays far inside the
limit:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop at the virus's power
     - At 1.25 times
     - Limit at 1.25 times
   * - VDD
     - 0.748 mV (0.062%)
     - 0.078%
     - 2%
   * - VSS
     - 0.988 mV (0.082%)
     - 0.103%
     - 2%

The two gates are placed among the PIPE registers, in the part of the core that is furthest from a feed point and
that final-4's maps show as the link-layer spot (x 1,000 to 1,400 um, y 600 to 800 um). The drop at each gate's supply
pins, read from final-5's per-pin voltages, against the mean of 0.398 mV on VSS and 0.377 mV on VDD over the core:

.. list-table::
   :header-rows: 1

   * - Gate
     - Place
     - VSS drop
     - VDD drop
     - Worst VSS drop within 100 um
   * - ``BRANCH_PIPE_TX``
     - (1281, 790) um
     - 0.73 mV
     - 0.56 mV
     - 0.99 mV
   * - ``BRANCH_PIPE_RX``
     - (1235, 646) um
     - 0.71 mV
     - 0.58 mV
     - 0.73 mV
   * - ``pclk`` root gate, for comparison
     - (1393, 1395) um
     - 0.45 mV
     - 0.45 mV
     - 0.53 mV

The chip's worst VSS pin (0.988 mV) lies within 100 um of the transmit gate. It is drawn by the PIPE registers and
their clock buffers, which the virus clocks in every cycle as final-4's did, not by the gates, whose own cells are two
of some 2,100 pins there. At 0.08% of the supply the spot needs no strap or buffer spreading. The gates' enables were
timed on final-5's database with sign-off's slow-corner parasitics and 5% OCV: ``BRANCH_PIPE_TX`` has +3.97 ns of
setup and +1.64 ns of hold slack, ``BRANCH_PIPE_RX`` +3.31 ns and +1.99 ns, against +1.22 ns for the worst branch
enable of the chip (``BRANCH_PREFETCH``). The drop maps in this description stay those of final-4.

Release 1.2
-----------

Release 1.2 adds L1 and a root gate that stops the ``pclk`` tree there, with a wake branch ahead of it. The power virus
keeps the link in L0, so the root gate is open throughout it. On final-7 (commit 702d9b0), sign-off's power check gave
59.2 mW for the chip, and the drop stays far inside the limit. The closing run final-8 (commit 1fd79d2) built the same
layout under a new metal fill, and its power and IR checks gave the same power and worst drop:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop at the virus's power
     - At 1.25 times
     - Limit at 1.25 times
   * - VDD
     - 0.75 mV (0.063%)
     - 0.078%
     - 2%
   * - VSS
     - 1.04 mV (0.087%)
     - 0.108%
     - 2%

The worst VSS pin is a clock buffer of the wake branch, ``clkbuf_leaf_1__00766_`` at (1,026 um, 753 um), beside the
PHY's ``pclk`` pin, where the flow places the multiplexer and the wake flops. The drop at the supply pins of the root
gate and the wake branch, read from final-7's per-pin voltages, against a mean of 0.364 mV on VSS and 0.345 mV on VDD
over every supply pin of the core:

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - VSS drop
     - VDD drop
     - Worst VSS drop within 100 um
   * - ``pclk`` multiplexer
     - (1035, 707) um
     - 0.84 mV
     - 0.65 mV
     - 1.04 mV
   * - root gate's enable multiplexer
     - (1035, 715) um
     - 0.87 mV
     - 0.57 mV
     - 1.04 mV
   * - RxElecIdle synchronizer
     - (1042, 722) um
     - 0.67 mV
     - 0.53 mV
     - 1.04 mV
   * - wake request synchronizer
     - (1050, 714) um
     - 0.86 mV
     - 0.64 mV
     - 1.04 mV
   * - ``pclk`` root gate
     - (1186, 1183) um
     - 0.58 mV
     - 0.60 mV
     - 0.65 mV

The wake branch sits in the spot that final-4's maps show near the PHY, where the PIPE registers and their clock
buffers draw in every cycle of the virus, at 0.09% of the supply, so it needs no strap or buffer spreading. The
clock-tree synthesis placed the root gate in the middle of the core, among its loads. Its enable was timed on final-7's
database with the hand-off's slow-corner parasitics and 5% OCV: +0.543 ns of setup slack (from the RxElecIdle
synchronizer, whose clock arrives 2.3 ns later than the gate's) and +4.854 ns of hold (from ``sleep``). The wake
crossings: the wake request from ``pci_clk`` reaches its synchronizer with +4.483 ns against the 8 ns bound, and
RxElecIdle from the PHY reaches its own with +3.984 ns of setup and +3.252 ns of hold. The drop maps in this description
stay those of final-4.

Estimates and what was not checked
----------------------------------

* The activity covers the whole virus run (428.7 us), including memory BIST, which runs every SRAM port at its rate,
  and link training. The same checks with the activity taken only while all nine streams of the virus run (173.8 to
  275.5 us, run virus-window-1 on the drc-3 layout) gave less standard-cell power, 10.9 mW against 12.9 mW, and a
  smaller worst drop, 0.932 mV on VSS and 0.69 mV on VDD. The whole run therefore stands as the virus's power.
* The virus enables each SRAM port in only a few percent of its cycles (``A_MEN`` of ``u_pwd_ram0`` is high 2.9% of the
  time). With every port accessed on every edge of its clock at the largest energy of the typical Liberty (37.7 pJ), the
  nine SRAMs would take 51 mW. Scaling the drop of final-4 with the total core current then gives about 5.3 mV (0.44%)
  on VSS, or 6.6 mV (0.55%) at 1.25 times. This is an estimate, because the SRAMs draw at their own pins and not where the drop
  peaks.
* The PHY is a black box whose stand-in Liberty carries no real power, so the VDDPHY and VSSPHY figures and the PHY's
  share of the total are estimates. The delivered PHY's own current must be analysed with its own model.
* The core-side current of the pads is left out of the analysis, and IOVDD and IOVSS are not analysed, since they feed
  no logic cell or macro.
* The analysis is static, at the typical corner and the kit's nominal layer resistances. Dynamic drop, and a resonance
  of the package inductance with the on-die capacitance, which the report on power oscillation describes under V,
  Workload Profile Methodology for Resonance Exposure, were not analysed.
* Current density is not judged. The largest current in one grid segment is 1.70 mA on VDD and 2.32 mA on VSS.
