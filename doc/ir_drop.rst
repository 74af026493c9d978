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

Release 1.3
-----------

Release 1.3 adds 36 spare groups and the Revision ID's tie pairs. Their inputs are tied and their outputs open, so they
draw leakage only, and the power virus's whole-chip power rose from 59.197 to 59.215 mW, with the placement of the rest
of the logic changed around them. The closing run final-10 (commit aebbcd3) gave this drop:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop at the virus's power
     - At 1.25 times
     - Limit at 1.25 times
     - Worst pin
   * - VDD
     - 0.75 mV (0.063%)
     - 0.078%
     - 2%
     - ``clkbuf_4_4__f__00813_`` (1,293 um, 1,074 um), a ``pclk`` tree buffer
   * - VSS
     - 0.99 mV (0.082%)
     - 0.103%
     - 2%
     - ``u_pipe_mac.rx_data_q[11]`` (1,041 um, 646 um), beside the PHY

The worst VSS pin lies among the PIPE registers beside the PHY, as in earlier releases. The ``pclk`` root gate's enable
has +2.62 ns of setup slack on final-10, timed on sign-off's slow-corner database and parasitics with 5% OCV.

Current density
---------------

The supply grid's current density is checked by ``checks/supply_current.py`` (``make supply-current
IR_RUN=<sign-off folder>``) on the per-resistor currents that sign-off's IR analysis writes for VDD and VSS. A resistor
of the analysis on one layer is a wire segment, and one between two layers is a group of via cuts. Widths and cut counts
come from the routed layout that the run analysed: the special wires, the enclosures and cuts of their vias, the
chip's supply pins, which the analysis turns into wires, and the supply pins of every instance from its LEF (standard
cell rails, the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` strips on Metal4, and the pad ring). A segment is judged
against the drawn width of the widest shape that holds each part of it, and the narrowest such width along the
segment counts. Pin pieces that abut along one line, such as the pad ring across its filler cells, are joined first.
The analysis splits a via array wider than its node pitch into groups of cuts. The groups that fall on one via are
added up, and the via is judged per cut, with its cuts shared evenly among its groups and the largest group applied.

The analysis runs at the power virus's power. On final-10 (release 1.3) the current into the grid at the ten feed
points adds up to 9.872 mA on each net, which is the 11.846 mW of the 44,579 instances of the analysis at 1.2 V
(sign-off gives 59.215 mW for the chip, of which 47.362 mW is in the pads, which leaves 11.854 mW for the core). The
check fails unless the two agree within 1%, and then multiplies every current by 1.25. It also fails on a missing file,
a line that does not parse, a layer without a limit and a resistor that lies on no shape of the layout.

The limits are read at run time from ``DCCURRENTDENSITY AVERAGE`` in the kit's technology LEF. The kit's process
specification (SG13G2 Process Specification, 2.15 Maximum Current Densities) gives the same figures as maximum DC
current densities for 11 years of operation at 105 °C, and its note A.v (Maximum Current Density of Metal Lines,
Contacts and Vias) states that they were estimated from electromigration measurements for less than 0.01% failures.
The kit gives no figure at 125 °C, the temperature of the slow corner, and no AC, RMS or peak limit. For wires up to
0.36 um on Metal1 and 0.3 um on Metal2 to Metal5 the specification allows a fixed 0.36 mA and 0.6 mA, more than the
LEF's figure per width, and the check keeps the LEF's figure.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 2 mA per um
   * - TopMetal1
     - 15 mA per um
   * - TopMetal2
     - 16 mA per um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

The check judged 484,604 resistors of VDD and 478,732 of VSS on final-10, and every one is within its limit at 1.25
times the power virus. The table gives the worst segment or via of each layer, its share of the limit, and the first
node of the segment or the centre of the via (x, y in um).

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1, rails
     - 0.038 mA in 0.44 um, 8.7% (1630.5, 1360.8)
     - 0.056 mA in 0.44 um, 12.7% (1088.5, 759.8)
   * - Metal1, cell supply fingers
     - 0.028 mA in 0.26 um, 10.8% (1346.5, 854.9)
     - 0.050 mA in 0.26 um, 19.1% (1087.1, 661.5)
   * - Via1
     - 0.0060 mA per cut, 1.5% (1052.8, 756.0)
     - 0.0099 mA per cut, 2.5% (1102.8, 646.4)
   * - Metal2
     - 0.0045 mA in 0.29 um, 0.8% (1550.5, 1572.5)
     - 0.0076 mA in 0.29 um, 1.3% (1098.1, 646.4)
   * - Via2
     - 0.0039 mA per cut, 1.0% (1052.8, 756.0)
     - 0.0039 mA per cut, 1.0% (1102.8, 661.5)
   * - Metal3
     - 0.0010 mA in 0.20 um, 0.2% (1550.5, 1572.5)
     - 0.0012 mA in 0.20 um, 0.3% (1100.5, 646.4)
   * - Via3
     - 0.0039 mA per cut, 1.0% (1052.8, 756.0)
     - 0.0039 mA per cut, 1.0% (1102.8, 661.5)
   * - Metal4
     - 0.062 mA in 4.42 um, 0.7% (1047.5, 2354.7)
     - 0.055 mA in 2.81 um, 1.0% (410.8, 1299.4)
   * - Via4
     - 0.0045 mA per cut, 1.1% (1052.8, 756.0)
     - 0.0044 mA per cut, 1.1% (1102.8, 661.5)
   * - Metal5
     - 0.046 mA in 3 um, 0.8% (1056.2, 2385.1)
     - 0.082 mA in 3 um, 1.4% (1092.2, 2372.8)
   * - TopVia1
     - 0.0062 mA per cut, 0.4% (1052.8, 756.0)
     - 0.0061 mA per cut, 0.4% (1102.8, 661.5)
   * - TopMetal1
     - 1.08 mA in 11 um, 0.7% (328.3, 1153.5)
     - 0.82 mA in 10 um, 0.5% (1102.8, 2370.7)
   * - TopVia2
     - 0.058 mA per cut, 0.6% (370.3, 1251.5)
     - 0.077 mA per cut, 0.8% (356.8, 1301.5)
   * - TopMetal2
     - 1.40 mA in 10 um, 0.9% (333.8, 1251.5)
     - 1.87 mA in 10 um, 1.2% (349.8, 1301.5)

Metal1 is the only layer above a few percent. Its worst VSS rail and finger lie in the link-layer spot beside the PHY
that the drop maps show, and the worst 0.26 um fingers are the supply pins of an ``inv_1`` (VSS) and an ``o21ai_1``
(VDD), inside the cells. In the core, Metal2 and Metal3 carry current only in the via stacks from the rails to Metal5,
whose enclosures set the 0.29 um and 0.20 um widths. The Metal4 figures are on the SRAMs' supply strips. The largest
ratio of the chip is 19.1%, so a derating of the limits for 125 °C by less than a factor of 5.2 would still leave every
segment within its limit. The kit gives no such derating. On final-8 (release 1.2) the worst ratio was 15.9%, also on
a VSS cell finger in the same spot.

The next table gives the current into the grid at each feed point at 1.25 times, and the worst segment or via of the
pad's pin and its landing straps.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad
     - Into the grid
     - Worst segment or via
     - Share of its limit
   * - VDD
     - 9 (``u_pad_vdd_0``)
     - 1.97 mA
     - 1.07 mA in the pad's 15 um TopMetal2 pin
     - 0.45%
   * - VDD
     - 14 (``u_pad_vdd_4``)
     - 1.94 mA
     - 1.11 mA in the pad's 15 um TopMetal2 pin
     - 0.46%
   * - VDD
     - 39 (``u_pad_vdd_1``)
     - 2.49 mA
     - 1.53 mA in the pad's 15 um TopMetal2 pin
     - 0.64%
   * - VDD
     - 86 (``u_pad_vdd_2``)
     - 2.70 mA
     - 1.51 mA in an 18.33 um TopMetal2 strap
     - 0.51%
   * - VDD
     - 61 (``u_pad_vdd_3``)
     - 3.25 mA
     - 2.04 mA in the pad's 15 um TopMetal2 pin
     - 0.85%
   * - VSS
     - 10 (``u_pad_vss_0``)
     - 1.95 mA
     - 1.16 mA in a 19.4 um TopMetal1 strap
     - 0.40%
   * - VSS
     - 15 (``u_pad_vss_4``)
     - 1.97 mA
     - 0.96 mA in the pad's 18 um TopMetal1 pin
     - 0.35%
   * - VSS
     - 40 (``u_pad_vss_1``)
     - 2.45 mA
     - 0.040 mA per cut in the 55-cut TopVia2 landing array (1.24 mA in all)
     - 0.40%
   * - VSS
     - 87 (``u_pad_vss_2``)
     - 2.38 mA
     - 1.23 mA in the pad's 18 um TopMetal1 pin
     - 0.45%
   * - VSS
     - 62 (``u_pad_vss_3``)
     - 3.59 mA
     - 2.80 mA in a 22.77 um TopMetal2 strap
     - 0.77%

Each net takes 12.34 mA at 1.25 times, and the west pair delivers the largest share of it, 26% of VDD and 29% of VSS.
The largest current in one segment of the chip is 2.80 mA, in a landing strap of pad 62.

The check's test (``make supply-current-test``) runs it on the run as it is and then on a copy with one Metal1 segment
at 1 mA, on one with a line cut off, on one without the VSS file, and on a layout whose most loaded TopMetal2 stripe is
narrowed to 0.02 um. It must fail on each. The stripe is narrowed that far because even at 0.2 um its 1.46 mA would be
within the 3.2 mA that TopMetal2 allows.

Clock nets
~~~~~~~~~~

The check also estimates the current of every net of the ``pclk`` and ``pci_clk`` trees, which it traces from the clock
sources of the functional constraints through buffers, inverters, clock gates and the root multiplexer. A net of
capacitance C, switched at the clock frequency f, draws the charge C·V from its driver's supply once per period, an
average supply current of C·V·f. Its wire carries the same charge in on the rising edge and out on the falling one. The
average of the wire current's magnitude is therefore 2·C·V·f, while its net DC current is zero. For the RMS and peak
figures each edge is taken as a triangle of current that lasts the full swing of the driver's output transition, the
Liberty's 20% to 80% transition divided by 0.6. C is the slow extraction's wire capacitance plus the pin capacitance of
the loads in the fast Liberty, V is 1.32 V, the supply of the fast corner, and the transition comes from the fast
Liberty at the net's load and the smallest input transition of the table. All three choices raise the current, so the
figures are upper bounds. The frequencies are those of the constraints, 125 MHz and 33.33 MHz.

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - C
     - Supply
     - Wire average
     - RMS
     - Peak (edge)
     - Limit of its narrowest wire
     - Average, RMS against the limit
   * - ``clknet_2_0__f__00822_``, ``pclk`` (``sg13g2_buf_16``)
     - 0.362 pF
     - 0.060 mA
     - 0.120 mA
     - 0.90 mA
     - 10.1 mA (95 ps)
     - 0.40 mA (0.20 um Metal2)
     - 29.9%, 224%
   * - ``clknet_5_6__f__00788_``, ``pclk`` (``sg13g2_buf_16``)
     - 0.360 pF
     - 0.059 mA
     - 0.119 mA
     - 0.89 mA
     - 10.1 mA (94 ps)
     - 0.40 mA (0.20 um Metal3)
     - 29.7%, 223%
   * - ``clknet_5_11__f__00788_``, ``pclk`` (``sg13g2_buf_16``)
     - 0.349 pF
     - 0.058 mA
     - 0.115 mA
     - 0.88 mA
     - 10.0 mA (92 ps)
     - 0.40 mA (0.20 um Metal2)
     - 28.8%, 219%
   * - ``clknet_3_0_0__00887_``, ``pci_clk`` (``sg13g2_buf_16``)
     - 0.424 pF
     - 0.019 mA
     - 0.037 mA
     - 0.51 mA
     - 10.4 mA (108 ps)
     - 0.40 mA (0.20 um Metal3)
     - 9.3%, 127%
   * - ``clknet_4_0_0__00855_``, ``pci_clk`` (``sg13g2_buf_16``)
     - 0.423 pF
     - 0.019 mA
     - 0.037 mA
     - 0.51 mA
     - 10.4 mA (108 ps)
     - 0.40 mA (0.20 um Metal3)
     - 9.3%, 127%
   * - ``clknet_5_0__f__00847_``, ``pci_clk`` (``sg13g2_inv_16``)
     - 0.417 pF
     - 0.018 mA
     - 0.037 mA
     - 0.52 mA
     - 11.2 mA (98 ps)
     - 0.40 mA (0.20 um Metal4)
     - 9.2%, 131%

The clock trees are routed at the kit's minimum widths, 0.20 um from Metal2 to Metal5, and the non-default rule of
the roots (``CTS_NDR_0``) widens only their spacing. The whole charging current of a net passes its driver's output
wire and a single Via1 cut, whose limit of 0.4 mA equals that of the 0.20 um wire. Over all 1,702 ``pclk`` nets and
596 ``pci_clk`` nets, the worst average wire current is 29.9% and 9.3% of the limit.

The kit gives DC limits only. For a clock net the limit that stands is the DC average limit held against the average
of the current's magnitude, 2·C·V·f. A DC limit bounds electromigration, which follows the charge carried in one
direction. A clock wire carries no net charge, and counting both half-cycles as if they flowed one way gives no credit
for the partial healing of the damage under reversed current, so the test is on the safe side. The RMS current sets
the wire's self-heating instead, for which the kit gives no limit. Held against the DC limit, the RMS estimate is above
it on 119 ``pclk`` nets (worst 224%) and 9 ``pci_clk`` nets (worst 131%), and with the specification's 0.6 mA for a
0.20 um wire the worst is 149%. Self-heating of the clock wires therefore cannot be shown safe from the kit's data
alone and stays open. The peak, about 10 mA for some 100 ps on the strongest buffers, has no limit in the kit. The
figures come from final-10 (release 1.3) and are made again by the same check. On final-8 (release 1.2) the RMS
estimate was above the DC limit on 150 ``pclk`` nets (worst 251%) and 5 ``pci_clk`` nets (worst 143%).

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
* Current density is judged on final-10 (release 1.3), as described under Current density, and was judged on final-8
  and final-9 before. The DC limits are the kit's at 105 °C, below the slow corner's 125 °C. Self-heating of the clock
  wires is not judged, since the kit gives no RMS limit.
