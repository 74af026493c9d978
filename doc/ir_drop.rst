Static IR drop
==============

The core supplies VDD and VSS enter the chip only at the five VDD and five VSS core supply pads. Each pad has a landing
strap onto the core ring, and the ring feeds the TopMetal1 and TopMetal2 mesh, the SRAM stripes and the Metal1 rails, as
the specification describes under Power grid. The specification's limit is a static drop of 2% of the supply on each net
at 1.25 times the power virus's power. Static drop is proportional to current, so sign-off applies it as 1.6% at the
virus's own power (``ir_drop_pct`` in the locked limits). The I/O supply is a separate net and is treated in the I/O
supply description.

All figures below come from the closing run final-12 unless another run is named. The drop maps and the figures of the
drop are redrawn from a run's ``ir`` folder by ``make ir-maps IR_RUN=<sign-off folder>``, which also prints the worst pin
and the 1.25 times figure of each net.

Power virus
-----------

The report on power oscillation in LLM inference workloads and GPU power-delivery resonance (II.B, The LLM-PDN Resonance
Problem) cites synthetic stressors, tuned to a supply network's resonance, that gave about twice the droop of real
workloads. The IR analysis is therefore run on a synthetic load built to exceed any real traffic, not on the workload.
The testbench run ``+test=power_virus`` brings the link up after memory BIST and presets 16 blocks of host memory with
alternating data (``5555_5555h``, ``AAAA_AAAAh``), so every AD line and every SRAM data bit toggles on each data phase.
Nine streams then run together and are held busy for 250 us once every one of them has started:

* Eight upstream threads, two per PCI bus master, each repeat a 256-byte posted write and a 256-byte Memory Read
  Multiple, which keeps all eight delayed-transaction entries prefetching and the PCI bus saturated.
* The link partner repeats rounds of eight back-to-back 256-byte posted writes, alternating between the memory and
  prefetchable windows, each round followed by two 64-DW reads.
* The link partner NAKs one TLP of the chip every 10 us, once the one before has gone out, so the replay buffer is read
  as well as written.

In sign-off's power run on final-12 the streams ran for 253.9 us. The secondary bus carried 7,168 data phases in that time, on 85% of its clocks
(3,008 of downstream writes and 4,160 of upstream transfers), and the partner sent 21 NAKs.

SRAM accesses
~~~~~~~~~~~~~

Traffic cannot access an SRAM port on every edge of its clock. Each direction of the link carries one 32-bit word every
two ``pclk`` cycles, the B ports of the seven two-port SRAMs share the secondary bus and its one data phase per clock,
and each pair of posted-write or prefetch SRAMs takes one access per cycle between its two macros. The table gives the
share of each port's clock edges with its memory enable high in the virus run on final-12's netlist, over the span from
link up to the end of the run (``make sram-duty``, on the dump of the idle-power check). Memory BIST, which accesses
every port on every edge, runs before link up and is not in this span.

.. list-table::
   :header-rows: 1

   * - SRAM
     - A port (``pclk``)
     - B port (``pci_clk``)
   * - ``u_replay_ram`` (single port)
     - 21.38%
     -
   * - ``u_rx_ram`` (single port)
     - 0.48%
     -
   * - ``u_pwd_ram0``, ``u_pwd_ram1`` (downstream posted writes)
     - 3.45% each
     - 12.92% each
   * - ``u_pwu_ram0``, ``u_pwu_ram1`` (upstream posted writes)
     - 3.45% each
     - 12.92% each
   * - ``u_pf_ram0``, ``u_pf_ram1`` (prefetch)
     - 3.45% each
     - 12.92% each
   * - ``u_rc_ram`` (read completions)
     - 1.72%
     - 6.46%

The span is 297.2 us, of which the streams take 254.0 us in this run. The B ports add up to 84% of the ``pci_clk`` edges, which
is the share of the secondary bus's clocks that carry data, so the bus is what limits them. The A ports are limited by
the link, whose data the four buffer pairs share.

Sign-off's power therefore charges each SRAM as if both its ports were accessed on every edge of their clocks, at the
largest energy of an edge in the typical Liberty (37.728 pJ, a read and a write in one cycle), on top of its simulated
power. That is 5.974 mW for each two-port SRAM (125 MHz and 33.33 MHz) and 4.716 mW for each single-port one (125
MHz), 51.25 mW for the nine, set as ``power.macro_mw`` in the sign-off configuration. The analysis draws this current
at each SRAM's own supply pins. The IR drop and the current density below are judged at this power.

Sign-off runs the power check on the final netlist with extracted parasitics, in mode ``func`` at the typical corner,
and takes the activity of the whole run, memory BIST and link training included.

.. list-table::
   :header-rows: 1

   * - Group
     - Power virus (final-12)
     - Supply
   * - registers
     - 6.14 mW
     - VDD, VSS
   * - combinational logic
     - 1.12 mW
     - VDD, VSS
   * - clock tree and clock gates
     - 4.74 mW
     - VDD, VSS
   * - nine SRAMs, simulated accesses
     - 0.48 mW
     - VDD, VSS
   * - nine SRAMs, every port on every edge
     - 51.25 mW
     - VDD, VSS
   * - PHY (stand-in, estimate)
     - 0.007 mW
     - VDDPHY, VSSPHY
   * - pads
     - 53.82 mW
     - mostly IOVDD, IOVSS
   * - total
     - 117.55 mW
     -

The core draws 63.73 mW under the virus, or 53.1 mA at 1.2 V, and the SRAM charge is 80% of it. Leakage (0.012 mW) is
included in the groups. Glitch power is left out, because the activity comes from a simulation without cell delays.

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
     - 2.30 mV (0.192%)
     - 1.6%
     - 2.88 mV (0.240%)
     - 2%
     - 1034.4, 726.2 (``clkbuf_3_0__f__00927_``, a ``pclk`` tree buffer)
   * - VSS
     - 2.78 mV (0.232%)
     - 1.6%
     - 3.47 mV (0.289%)
     - 2%
     - 1014.8, 752.4 (``hold13117``, a hold buffer)
   * - VDDPHY (estimate)
     - 0.007 mV
     - 1.6%
     - 0.009 mV
     - 2%
     - PHY pin
   * - VSSPHY (estimate)
     - 0.004 mV
     - 1.6%
     - 0.005 mV
     - 2%
     - PHY pin

Sign-off's ``ir`` check passes on final-12, and both core nets keep a margin of about 7 times at 1.25 times the power.
Without the SRAM charge the same layout dropped 0.78 mV on VDD and 1.11 mV on VSS (final-11, on the shorter virus of
the bench before).

.. figure:: ir_drop_vdd.png
   :width: 333

   Static drop of VDD under the power virus with the SRAMs at their port rate (final-12), worst pin in each 25 um tile,
   from 0 (dark blue) to 2.8 mV (red). White squares mark the feed points and the cross the worst
   pin. The dots along the ring are the pads' own supply pins. Blank areas are macros, which the analysis reports at
   their pins only.

.. figure:: ir_drop_vss.png
   :width: 333

   Static drop of VSS under the power virus with the SRAMs at their port rate (final-12), on the same scale.

Hot spots
---------

Both worst pins lie in the link layer, between the PHY's north-east corner and the link SRAMs, among the PIPE
registers of ``u_pipe_mac`` and the ``pclk`` tree buffers that feed them, which the virus clocks in every cycle. It is
also the part of the core furthest from a feed point, because the south edge has no core supply pad west of pad 86
(x 2,015 um), where the PHY's eight pads and the reset and test pads take the ring. The nearest feeds are 775 um away
for VDD and 930 um for VSS. The SRAM charge raises the drop over the whole core, since the SRAMs stand along the core's
edges and their current crosses the mesh from the pads. The worst VSS pin is the same as without it, and the worst VDD
pin moves from a ``pclk`` tree buffer at (1400, 1180) um into the same spot.

The landing straps at each of the ten pads, with their TopVia2 arrays, and the turned SRAMs' grid without a halo on its
long sides come from the grid-1 run record. No further strap, via array or clock buffer spreading was added for the
link-layer spot, since its drop at 1.25 times is a seventh of the limit.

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

The analysis runs at the power virus's power with the SRAM charge. On final-12 the current into the grid at the ten
feed points adds up to 53.11 mA on each net, which is the 63.73 mW of the 44,532 instances of the analysis at 1.2 V
(sign-off gives 117.55 mW for the chip, of which 53.82 mW is in the pads). The check fails unless the two agree within
1%, and then multiplies every current by 1.25. It also fails on a missing file, a line that does not parse, a layer
without a limit and a resistor that lies on no shape of the layout.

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


The check judged 484,581 resistors of VDD and 479,818 of VSS on final-12, and every one is within its limit at 1.25
times the power virus with the SRAM charge. The table gives the worst segment or via of each layer, its share of the
limit, and the first node of the segment or the centre of the via (x, y in um).

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1, rails
     - 0.045 mA in 0.44 um, 10.3% (1145.3, 1602.7)
     - 0.063 mA in 0.44 um, 14.3% (1096.2, 752.2)
   * - Metal1, cell supply fingers
     - 0.039 mA in 0.26 um, 14.9% (1346.6, 711.3)
     - 0.060 mA in 0.26 um, 23.1% (1077.4, 752.2)
   * - Via1
     - 0.0053 mA per cut, 1.3% (1052.8, 756.0)
     - 0.0072 mA per cut, 1.8% (1102.8, 737.1)
   * - Metal2
     - 0.0058 mA in 0.29 um, 1.0% (1648.1, 551.9)
     - 0.0076 mA in 0.29 um, 1.3% (1500.5, 933.7)
   * - Via2
     - 0.0037 mA per cut, 0.9% (1052.8, 756.0)
     - 0.0041 mA per cut, 1.0% (1102.8, 752.2)
   * - Metal3
     - 0.0011 mA in 0.20 um, 0.3% (1650.5, 551.9)
     - 0.50 mA in 18 um, 1.4% (2461.0, 1465.0), the pad ring
   * - Via3
     - 0.0037 mA per cut, 0.9% (1052.8, 756.0)
     - 0.0040 mA per cut, 1.0% (1102.8, 676.6)
   * - Metal4
     - 0.54 mA in 4.42 um, 6.1% (1047.5, 2354.7)
     - 0.63 mA in 4.42 um, 7.1% (1109.4, 2328.0)
   * - Via4
     - 0.020 mA per cut, 4.9% (1047.5, 2358.1)
     - 0.014 mA per cut, 3.4% (1109.4, 2344.6)
   * - Metal5
     - 0.36 mA in 3 um, 6.1% (1056.2, 2385.1)
     - 0.59 mA in 3 um, 9.8% (1092.2, 2372.8)
   * - TopVia1
     - 0.036 mA per cut, 2.5% (1052.8, 2358.1)
     - 0.043 mA per cut, 3.1% (1102.8, 2371.6)
   * - TopMetal1
     - 5.47 mA in 11 um, 3.3% (2422.1, 1353.5)
     - 5.24 mA in 10 um, 3.5% (1102.8, 2370.7)
   * - TopVia2
     - 0.32 mA per cut, 3.2% (370.3, 1251.5)
     - 0.41 mA per cut, 4.1% (356.8, 1301.5)
   * - TopMetal2
     - 6.73 mA in 10 um, 4.2% (333.8, 1251.5)
     - 9.25 mA in 10 um, 5.8% (349.8, 1301.5)

The worst ratio of the chip, 23.1%, is a 0.26 um VSS supply finger inside a hold buffer's cell (``hold13417``) in the
link-layer spot beside the PHY, so a derating of the limits for 125 °C by less than a factor of 4.3 would still leave
every segment within its limit. The kit gives no such derating. The SRAM charge shows on the layers that carry the
SRAMs' current: the Metal4 figures are on the SRAMs' supply strips (``u_pwd_ram0`` for both nets), and the worst Via4,
Metal5 and TopVia1 figures are on the macro grid's stripes and vias above them. In the core, Metal2 and Metal3 carry
current only in the via stacks from the rails to Metal5, whose enclosures set the 0.29 um and 0.20 um widths.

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
     - 12.66 mA
     - 6.88 mA in the pad's 15 um TopMetal2 pin
     - 2.87%
   * - VDD
     - 14 (``u_pad_vdd_4``)
     - 11.79 mA
     - 6.71 mA in the pad's 15 um TopMetal2 pin
     - 2.80%
   * - VDD
     - 39 (``u_pad_vdd_1``)
     - 13.59 mA
     - 8.48 mA in the pad's 15 um TopMetal2 pin
     - 3.53%
   * - VDD
     - 86 (``u_pad_vdd_2``)
     - 12.50 mA
     - 6.89 mA in an 18.33 um TopMetal2 strap
     - 2.35%
   * - VDD
     - 61 (``u_pad_vdd_3``)
     - 15.85 mA
     - 9.95 mA in the pad's 15 um TopMetal2 pin
     - 4.15%
   * - VSS
     - 10 (``u_pad_vss_0``)
     - 12.30 mA
     - 7.33 mA in a 19.4 um TopMetal1 strap
     - 2.52%
   * - VSS
     - 15 (``u_pad_vss_4``)
     - 11.84 mA
     - 5.71 mA in the pad's 18 um TopMetal1 pin
     - 2.12%
   * - VSS
     - 40 (``u_pad_vss_1``)
     - 13.15 mA
     - 0.21 mA per cut in the 55-cut TopVia2 landing array (6.60 mA in all)
     - 2.11%
   * - VSS
     - 87 (``u_pad_vss_2``)
     - 11.18 mA
     - 5.74 mA in the pad's 18 um TopMetal1 pin
     - 2.13%
   * - VSS
     - 62 (``u_pad_vss_3``)
     - 17.92 mA
     - 13.94 mA in a 22.77 um TopMetal2 strap
     - 3.83%

Each net takes 66.4 mA at 1.25 times, and the west pair delivers the largest share of it, 24% of VDD and 27% of VSS.
The largest current in one segment of the chip is 13.94 mA, in a landing strap of pad 62.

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
   * - ``clknet_2_0_0__00788_``, ``pclk`` (``sg13g2_buf_16``)
     - 0.494 pF
     - 0.082 mA
     - 0.163 mA
     - 1.07 mA
     - 10.6 mA (123 ps)
     - 0.40 mA (0.20 um Metal4)
     - 40.8%, 268%
   * - ``clknet_leaf_0__00813_``, ``pclk`` (``sg13g2_buf_16``)
     - 0.465 pF
     - 0.077 mA
     - 0.153 mA
     - 1.04 mA
     - 10.5 mA (117 ps)
     - 0.40 mA (0.20 um Metal2)
     - 38.4%, 259%
   * - ``clknet_2_0__f__00848_``, ``pclk`` (``sg13g2_buf_16``)
     - 0.383 pF
     - 0.063 mA
     - 0.126 mA
     - 0.93 mA
     - 10.2 mA (99 ps)
     - 0.40 mA (0.20 um Metal3)
     - 31.6%, 231%
   * - ``clknet_2_0__f__00816_``, ``pci_clk`` (``sg13g2_buf_8``)
     - 0.339 pF
     - 0.015 mA
     - 0.030 mA
     - 0.33 mA
     - 5.5 mA (162 ps)
     - 0.40 mA (0.20 um Metal2)
     - 7.5%, 83%
   * - ``clknet_5_2_0__00844_``, ``pci_clk`` (``sg13g2_buf_16``)
     - 0.327 pF
     - 0.014 mA
     - 0.029 mA
     - 0.43 mA
     - 9.9 mA (87 ps)
     - 0.40 mA (0.20 um Metal4)
     - 7.2%, 109%
   * - ``clknet_2_0__f__00854_``, ``pci_clk`` (``sg13g2_buf_16``)
     - 0.319 pF
     - 0.014 mA
     - 0.028 mA
     - 0.43 mA
     - 9.8 mA (86 ps)
     - 0.40 mA (0.20 um Metal3)
     - 7.0%, 107%

The clock trees are routed at the kit's minimum widths, 0.20 um from Metal2 to Metal5, and the non-default rule of
the roots (``CTS_NDR_0``) widens only their spacing. The whole charging current of a net passes its driver's output
wire and a single Via1 cut, whose limit of 0.4 mA equals that of the 0.20 um wire. Over all 1,866 ``pclk`` nets and
551 ``pci_clk`` nets, the worst average wire current is 40.8% and 7.5% of the limit.

The kit gives DC limits only. For a clock net the limit that stands is the DC average limit held against the average
of the current's magnitude, 2·C·V·f. A DC limit bounds electromigration, which follows the charge carried in one
direction. A clock wire carries no net charge, and counting both half-cycles as if they flowed one way gives no credit
for the partial healing of the damage under reversed current, so the test is on the safe side. The RMS current sets
the wire's self-heating instead, for which the kit gives no limit. Held against the DC limit, the RMS estimate is above
it on 145 ``pclk`` nets (worst 268%) and 5 ``pci_clk`` nets (worst 109%), and with the specification's 0.6 mA for a
0.20 um wire the worst is 179%. Self-heating of the clock wires therefore cannot be shown safe from the kit's data
alone and stays open. The peak, about 10 mA for some 100 ps on the strongest buffers, has no limit in the kit. The
clock figures do not depend on the virus, only on the layout, and are those of final-11 too.

Estimates and what was not checked
----------------------------------

* The activity covers the whole virus run (467.3 us), including memory BIST and link training. Memory BIST runs every
  SRAM port at its rate for 20.5 us on ``pclk`` and 77 us on ``pci_clk``, with the rest of the logic waiting. The SRAM
  charge already counts every port on every edge through the whole run, so its own share of BIST and of the traffic is
  counted twice, an excess of at most the 0.48 mW of simulated SRAM power.
* The SRAM charge takes the largest energy of an edge in the typical Liberty for every edge of both ports. The design
  never reads and writes one port in the same cycle, and it reaches neither port rate in traffic, so the charge is an
  upper bound and not a figure of any run.
* The PHY is a black box whose stand-in Liberty carries no real power, so the VDDPHY and VSSPHY figures and the PHY's
  share of the total are estimates. The delivered PHY's own current must be analysed with its own model.
* The core-side current of the pads is left out of the analysis, and IOVDD and IOVSS are not analysed, since they feed
  no logic cell or macro.
* The analysis is static, at the typical corner and the kit's nominal layer resistances. Dynamic drop, and a resonance
  of the package inductance with the on-die capacitance, which the report on power oscillation describes under V,
  Workload Profile Methodology for Resonance Exposure, were not analysed.
* The DC limits of the current-density check are the kit's at 105 °C, below the slow corner's 125 °C. Self-heating of
  the clock wires is not judged, since the kit gives no RMS limit.
