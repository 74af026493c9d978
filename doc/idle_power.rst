Idle power
==========

Siracusa-PPB sits in a fanless enclosure, so its standard-cell power in idle must be at most 15% of its standard-cell
power at full load. Idle is the link up with ASPM L0s and L1 enabled at both ends, no TLP in flight and the PCI bus
parked on the bridge. The specification defines both operating points and the check under Full load and idle.

Method
------

``make idle-power`` runs the testbench on the routed netlist in the simulator, with the kit's cell models and the PHY
model, and writes each run's switching activity. The bench marks the windows with ``ACTIVITY from`` and ``ACTIVITY
to`` lines, and the check cuts the activity to them:

.. list-table::
   :header-rows: 1

   * - Run
     - Window
   * - ``+test=idle``
     - the whole run from link up to its end. Right after link up the run sets ASPM Control to 11b in Link Control by a
       configuration write and enables L0s and L1 in the link partner, as system software does
   * - ``+test=idle`` again, as ``idle_l1``
     - the same run from 2 us after the PHY first enters P1 to its end, when the link rests in L1, for the registers
       that still run there
   * - ``+test=idle_l0s``
     - the idle run with L0s alone enabled at both ends, for reference
   * - ``+test=idle_l0``
     - the idle run without either enable, so the link stays in L0, for reference
   * - ``+test=workload``
     - full load: from the moment every one of its five streams (four PCI masters writing and reading upstream, the
       link partner writing and reading downstream) has finished its first request until the first stream stops, at
       least 100 us
   * - ``+test=power_virus``
     - the whole run from link up to its end, for reference only

Power is then computed at the typical corner (1.20 V, 25 C) on the routed DEF with extracted wires, and grouped into
sequential cells, combinational cells, the clock tree (buffers and inverters on clock nets) and the clock gates, and
by unit of the core. Cells outside the units, which are the clock-tree buffers of the two roots and the buffers that
the layout adds between units, form the unit ``top``. Pads, SRAMs and the PHY are not standard cells and are left out
of every figure here. From the ``idle_l1`` window the check lists every register, clock gate and clock buffer whose
clock input toggles more than twice.

Result
------

All figures come from the closing run final-7 (commit 702d9b0), whose routed netlist and DEF the check read. The
closing run final-8 (commit 1fd79d2) built the same netlist and DEF and repeated every figure of the check. The
workload's full-load window held 19 downstream and 26 upstream transfers, 1,216 and 1,664 data phases. In the idle
run the chip's transmitter entered L0s once and left it for the request, and the link entered L1 once, after its
1,000 idle cycles, and stayed there to the end of the run with no exit and no UpdateFC.

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - Idle, L0s and L1
     - Resting in L1
     - Idle, L0s alone
     - Idle in L0
     - Full load
     - Power virus
   * - window (us)
     - 170.2 to 267.2
     - 187.0 to 267.2
     - 170.2 to 267.2
     - 170.2 to 266.7
     - 281.8 to 384.0
     - 170.2 to 429.5
   * - sequential
     - 0.373
     - 0.099
     - 0.817
     - 1.428
     - 3.658
     - 4.164
   * - combinational
     - 0.037
     - 0.007
     - 0.050
     - 0.203
     - 0.559
     - 0.773
   * - clock tree
     - 0.385
     - 0.229
     - 0.920
     - 1.083
     - 2.098
     - 1.969
   * - clock gates
     - 0.024
     - 0.009
     - 0.060
     - 0.086
     - 0.205
     - 0.186
   * - total
     - 0.818
     - 0.344
     - 1.847
     - 2.801
     - 6.520
     - 7.092
   * - over full load
     - 12.5%
     - 5.3%
     - 28.3%
     - 43.0%
     -
     -
   * - over the power virus
     - 11.5%
     - 4.9%
     - 26.1%
     - 39.5%
     -
     -

Idle with ASPM L0s and L1 is 12.5% of full load, inside the limit of 15%, and the check passes. The window holds about
15 us of link up, L0, L0s and the L1 handshake before the link rests in L1, where the chip takes 5.3% of full load.
The activity of 98.1% of the cell pins is annotated from the simulation in every run.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Idle, L0s and L1
     - Resting in L1
     - Idle, L0s alone
     - Idle in L0
     - Full load
     - Power virus
   * - ``top`` (root clock trees and buffers between units)
     - 0.415
     - 0.228
     - 0.963
     - 1.279
     - 2.654
     - 2.740
   * - ``u_pipe_mac``
     - 0.111
     - 0.000
     - 0.198
     - 0.846
     - 1.062
     - 1.047
   * - ``u_dll_tx``, ``u_dll_rx``
     - 0.077
     - 0.001
     - 0.163
     - 0.146
     - 0.877
     - 0.927
   * - ``u_clock_reset``
     - 0.050
     - 0.039
     - 0.103
     - 0.108
     - 0.123
     - 0.120
   * - ``u_pwd``, ``u_pwu``
     - 0.052
     - 0.033
     - 0.153
     - 0.153
     - 0.328
     - 0.487
   * - ``u_tl_tx``, ``u_tl_rx``
     - 0.040
     - 0.001
     - 0.106
     - 0.104
     - 0.567
     - 0.680
   * - ``u_link_wake``, ``u_link_power``
     - 0.030
     - 0.021
     - 0.030
     - 0.033
     - 0.033
     - 0.033
   * - ``u_cfg_space``
     - 0.019
     - 0.000
     - 0.074
     - 0.074
     - 0.066
     - 0.069
   * - ``u_dt_queue``, ``u_rc_buffer``, ``u_prefetch``
     - 0.010
     - 0.004
     - 0.041
     - 0.041
     - 0.279
     - 0.250
   * - PCI side (``u_pci_io``, ``u_pci_target``, ``u_pci_master``, ``u_pci_arbiter``)
     - 0.015
     - 0.015
     - 0.015
     - 0.015
     - 0.529
     - 0.728
   * - ``u_mbist``
     - 0.001
     - 0.001
     - 0.001
     - 0.002
     - 0.004
     - 0.011

Full load is 6.520 mW against release 1.1's 6.265 mW (final-5), 4.1% more. The workload runs with ASPM disabled, as
before, and its traffic and window are the same to the cycle. Sequential and combinational power are within 0.7% of
1.1's, and the clock gates within 3%. The difference is the clock tree, 2.098 against 1.874 mW, and with it the unit
``top``, 2.654 against 2.428 mW. The clock-tree synthesis built 1,564 clock nets for ``pclk`` against final-5's 1,490,
for a tree that reaches 42 more registers (7,482 against 7,440 scan flops), those of ``link_power`` and ``link_wake``
among them, and the wake branch beside it. The trial layout l1-trial-5, of the same RTL with the multiplexer and wake
flops left where the placer put them, in the middle of the core, gave 6.627 mW, so the tree's size and not the placement
accounts for the change. Idle in L0 rose from 2.680 to 2.801 mW (4.5%) for the same tree.

The spare cells of release 1.3 hold every input on a tie cell and draw leakage only. Their 36 clock gates have a tied
clock input and an open output, so the check counts them apart from the clock network and leaves them in the cell
groups. On the closing run final-10 (commit aebbcd3), with the same windows, the check gave:

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - Idle, L0s and L1
     - Resting in L1
     - Idle, L0s alone
     - Idle in L0
     - Full load
     - Power virus
   * - total
     - 0.822
     - 0.337
     - 1.875
     - 2.869
     - 6.624
     - 7.182
   * - over full load
     - 12.4%
     - 5.1%
     - 28.3%
     - 43.3%
     -
     -

Full load rose by 0.104 mW (1.6%) against final-8, 0.089 mW of it in the clock tree and 0.019 mW in the combinational
cells. The clock tree was built anew on the placement with the spare groups, and its change was not traced further.

Registers clocked in L1
-----------------------

In L1.Idle the ``pclk`` root gate is closed, and every register below it holds. What still runs, read from the
``idle_l1`` window of the routed netlist:

.. list-table::
   :header-rows: 1

   * - Clock
     - Cells whose clock input toggles in L1
   * - ``pclk`` wake branch
     - the RxElecIdle synchronizer and the wake request synchronizer of ``link_wake`` (4 flops), the root gate itself,
       and the PHY's ``pclk_in``
   * - ``pci_clk``, ungated part
     - ``clock_reset``: the PCI domain reset register, the discard tick counter and toggle, and the ``pci_clk``
       synchronizers of the core run flag, memory BIST done, the run request and ``perst_n`` (15 flops); ``pci_io``:
       the INTx# and SERR# input registers (5 flops); the ``pci_clk`` synchronizers of ``pci_target`` (4),
       ``u_pwd`` (10), ``u_pwu`` (12) and ``rc_buffer`` (2); the reset flag of ``link_wake``
   * - clock cells
     - 63 clock buffers of the ``pci_clk`` tree and the wake branch; 12 clock gates: the ``pci_clk`` root gate, whose
       output runs, and at their clock inputs only, with their outputs stopped, the six ``pci_clk`` branch gates, its
       memory-BIST gate, the ``pclk`` root gate, the request gate of ``link_wake`` and the sample and drive gates of
       ``pci_io``

The ``pclk`` tree below the root gate, 1,546 clock buffers and every ``pclk`` register of the core, shows no clock edge
in the window beyond the one transition at which it stopped. ``pipe_mac``, the data link layer, the transaction layer
and ``cfg_space`` each take under 1 uW.

Gating structure
----------------

Each tree starts at a root clock gate in ``clock_reset``. The ``pci_clk`` root gate's enable is 1 in functional mode.
The ``pclk`` root gate closes in L1.Idle and L2.Idle once the link rests there, and opens on the partner leaving
electrical idle, on a wake request from the PCI side, and in every reset. Ahead of it, the wake branch feeds the PHY's
``pclk_in`` and four flops, placed beside the PHY's ``pclk`` pin, and the gate itself, which the clock-tree synthesis
placed in the middle of its loads. Below each root gate the tree divides into an
ungated part and eighteen branches, twelve on ``pclk`` and six on ``pci_clk``, one for each unit (or each clock side
of a dual-clock buffer) that waits in idle, and one for each side of the PIPE path. A branch gate's enable is the OR
of the enables of the register-group gates on its branch, so every register loads in exactly the cycles it would
without the branch gate. Below the branch gates, every register group has a gate of its own, enabled by its load
condition. Each SRAM port is clocked from the branch of the unit that drives it. In test mode each root gate takes
``scan_en`` or its tree's capture enable. The specification lists the branches and the wake branch under Clock
gating.

History
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Gating
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - route-6
     - gates on the wide register banks only (57)
     - 24.24
     - 23.56 (workload from link up)
     - 102.9%
   * - final-1
     - a gate on every register group (146)
     - 4.20
     - 7.40 (workload from link up)
     - 56.7%
   * - idle-3
     - branch gates at both roots, SRAM ports and the link layer on branches
     - 2.65
     - 5.87 (workload from link up)
     - 45.1%
   * - final-4
     - as idle-3, full load taken from the workload's steady window
     - 2.59
     - 6.40 (full load)
     - 40.5%
   * - final-5
     - ASPM L0s in both directions, the PIPE path on two branches of its own
     - 1.73 (2.68 in L0)
     - 6.27 (full load)
     - 27.7% (42.8% in L0)
   * - final-7
     - ASPM L1 with the ``pclk`` tree stopped at its root gate
     - 0.82 (1.85 with L0s alone, 2.80 in L0)
     - 6.52 (full load)
     - 12.5%

Route-6 to final-1 and final-1 to idle-3 are recorded in the run records idle-power-2 and idle-3, final-5 and final-7
in their own run records.

What is left
------------

In L1 the chip takes 0.344 mW, two thirds of it in the ``pci_clk`` tree (``top``, 0.228 mW), which runs because the PCI
clock comes from the backplane and the PCI side must see INTx#, SERR# and a master's request while the link sleeps. The
rest is the synchronizers of the PCI side and the wake branch. Of the idle run's energy, about two thirds is spent in
the 15 us before the link rests in L1: link up, the configuration write, the 1,000 idle cycles and the handshake. A
longer idle run would come closer to the 5.3% of L1 alone, but the specification fixes the run's length.

Two faults of the measurement were found earlier. The bench left SERR# undriven, and the simulator resolved the
pulled-up line to 0, so the PCI input registers were clocked in every idle cycle. The bench now drives the pull-up's 1.
The power tool also adds the unconditional internal-power group of the scan flops' clock pin to its conditional groups,
which counts about twice the clock-pin energy of every clocked flop. Without that group final-1 reads 3.52 mW in idle
against 5.80 mW in the workload (60.6%), so the error raises both runs and lowers the ratio slightly. The figures above
are the tool's, uncorrected.