Idle power after clock gating every register group (route-7)
============================================================

Source: commit f45daec, taken through the whole flow to a routed, filled layout (route-7 in the run table), then
``make idle-power``: both bench runs on the routed netlist with activity from link up, and standard-cell power at
the typical corner with extracted wires. Not run on route-7: DRC, LVS and the RTL comparison.

Route-6 clocked 4,076 of 7,411 flops in every idle cycle, because only the wide banks had clock gates. The link
layer, the configuration space, the PCI units and every state machine ran on the free clocks. Commit f45daec puts a
clock gate in front of each register group (146 gates against 57), enabled by the group's load condition, so that in
idle only the PIPE symbol path, the scramblers, the SKP and UpdateFC schedulers, the synchronizers and a few flags are
clocked. On the RTL bench the flop bits clocked per ``pclk`` cycle fall from 2,836 to 195 in idle and from 2,848 to
481 in the workload.

.. code-block:: text

   run         window_us  standard_cells_mw  annotated_pct
   idle             96.5             4.2190           98.1
   workload        286.9             7.4339           98.1
   idle over workload: 56.8% (at most 15%)
   POWER FAIL idle standard-cell power is 56.8% of full load

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - route-6 idle
     - route-6 workload
     - route-7 idle
     - route-7 workload
   * - sequential
     - 18.38
     - 17.34
     - 1.60
     - 3.57
   * - combinational
     - 0.25
     - 0.58
     - 0.23
     - 0.56
   * - clock tree and gates
     - 5.61
     - 5.64
     - 2.39
     - 3.30
   * - total
     - 24.24
     - 23.56
     - 4.22
     - 7.43
   * - idle over workload
     - 102.9%
     -
     - 56.8%
     -

Idle power fell by 83%, but the ratio is still far above 15%, for two reasons that gating does not remove.

The workload gives little more power than idle. The PCI bus drains at most 133 MB/s, half the link's rate, so in
the workload the link and transaction-layer groups wait on the PCI side most of the time with their gates closed.
Before gating this was hidden, since every flop was clocked in both runs.

The idle floor is the ``pclk`` tree above the gates. Of the 2.39 mW of clock power in idle, 1.84 mW is the 175
buffers of the tree from the root gate ``u_pclk_gate`` to the 146 group gates and the flops that must run, which
lie in every unit (the PIPE path beside the PHY, the synchronizers beside each buffer). The gates themselves take
0.24 mW. Gating whole domains at the root would need a wake-up on each synchronized request and a way to keep the
synchronizers sampling, and was not tried.

The idle-power miss stays listed with this figure. The same check on the signed-off run gives the figure quoted in the
README.
