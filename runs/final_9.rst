Closing run final-9
===================

final-9 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 4a9d8aa with an empty build folder: the
RTL of release 1.2 with the Revision ID on eight tie pairs, and the layout with 36 spare groups placed before the clock
tree. It ran synthesis, the whole layout flow, the GDS with seal ring and fill, the hand-off views, the sign-off command
in both modes and the project's checks beside it. It took 144 minutes on 15 cores. The command's lines and the
project's checks are in ``runs/final_9_signoff.txt``.

Verdict
-------

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 206 s
           fail slow_1p08V_125C: 1 of 44301 loaded nets have no or partial parasitics (unrouted or open?): net9190
   OPEN  routing      5 of 6 items passed, 1380 s
   OPEN  mutants      1 of 2 items passed, 2143 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5331 s
   SIGNOFF FAIL siracusa_ppb (not signed off): 27 passed; failed: parasitics; open: mutants, routing; not
   applicable: frozen, levels, faults, record

The idle-power check also failed, on the spare clock gates, and ``make signoff`` stopped before the supply-current
check. Every other check passed: timing in both modes at every corner, crossings (15 of 15), equivalence, the RTL bench
(15 of 15), the gate-level bench with memory BIST on the final netlist (24 of 24), coverage, DRC with no marker, LVS
(27 of 27), IR drop, antennas and the grid. The mutant draw and its six survivors are those of final-8, so no new
survivor needs a reason. The scan check found 7,482 flops in 8 chains and listed the 72 spare flops as held on their
tie nets and in no chain.

Parasitics
~~~~~~~~~~

The command's extraction gave pin B of ``remap12033`` a network of its own, apart from the other four pins of
``net9190`` (the output of ``rebuffer9190``). In the routed layout, and in the DEF that the command reads, the Metal2
segment to that pin starts at a T-junction at (1010.88 um, 1453.62 um), where three other Metal2 segments of the net and
a Via1 meet, and each of the five pins lies under one of the net's five Via1 cuts. The router's wiring check finds no
open in the final database, and the command's own LVS connects every pin of the net. The fault is taken to be the
extraction's, and the three corner rows stand open in ``signoff/pending`` as a fault of the command. The layout is not
changed for it.

Idle power
~~~~~~~~~~

The idle-power check splits the clock network's power into clock gates and the tree, and failed on
``spare_dll_rx_clock_gate``, whose output drives no clock. A spare clock gate has its clock input on a tie cell and its
output open, so the check now counts such gates apart and leaves them in the cell groups. Run again on final-9's build
with that change, it passed with 12.4% of full load (180 clock gates, 36 spare clock gates held off):

.. code-block:: text

   run           from_us    to_us window_us     sequential  combinational  clock_tree  clock_gate  standard_cells
   idle            170.2    267.2     97.0         0.3725         0.0384      0.3869      0.0237          0.8215
   idle_l1         187.0    267.2     80.1         0.0993         0.0067      0.2220      0.0089          0.3369
   workload        281.8    384.0    102.3         3.6541         0.5775      2.1874      0.2048          6.6238
   idle over full load: 12.4% (at most 15%)

Supply current
~~~~~~~~~~~~~~

``make supply-current`` on final-9's sign-off folder judged 963,336 resistors of VDD and VSS at 1.25 times the power
virus and passed. The worst segment is a 0.26 um Metal1 supply finger inside a cell, at 19.1% of its limit on VSS and
10.8% on VDD. Of the clock nets, 119 ``pclk`` nets (worst 224%) and 9 ``pci_clk`` nets (worst 131%) have an RMS current
estimate above the DC limit, which the document on IR drop discusses.

Before and after
----------------

The spare groups add 1,008 cells and the Revision ID 16 tie cells. Synthesis gives 317 more cells (1.0%). The 16 tie
cells are among them, and the rest, around the Revision ID's read path and elsewhere, were not traced cell by cell. The worst setup path moved to the enable of the ``pclk`` branch gate 8, which also varies by about
0.3 ns between placements. Hold at the fast corner and the drop change by a few picoseconds and tenths of a
millivolt.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-8
     - final-9
   * - cells after synthesis (sign-off count)
     - 31,157
     - 31,474
   * - standard-cell area, utilization
     - 816,527 um2, 44.1%
     - 829,040 um2, 44.8%
   * - spare cells, Revision ID tie cells
     - none
     - 1,008 in 36 groups, 16
   * - setup, functional (slow, typical, fast)
     - +1.417, +2.816, +3.300 ns
     - +1.190, +3.041, +3.433 ns
   * - hold, functional (slow, typical, fast)
     - +0.379, +0.238, +0.122 ns
     - +0.385, +0.221, +0.127 ns
   * - setup, shift (slow, typical, fast)
     - +5.166, +10.841, +13.915 ns
     - +6.481, +11.669, +14.478 ns
   * - hold, shift (slow, typical, fast)
     - +0.377, +0.238, +0.122 ns
     - +0.385, +0.221, +0.127 ns
   * - power virus, whole chip
     - 59.20 mW
     - 59.22 mW
   * - standard cells, full load, idle, idle over full load
     - 6.52 mW, 0.82 mW, 12.5%
     - 6.62 mW, 0.82 mW, 12.4%
   * - standard cells under the power virus
     - 7.09 mW
     - 7.18 mW
   * - IR drop at the virus's power, VDD and VSS
     - 0.063%, 0.087%
     - 0.063%, 0.082%
   * - ``pclk`` skew, slow corner
     - 108 ps at 2.44 ns
     - 120 ps at 2.52 ns
   * - bench time in sign-off
     - 72 s
     - 83 s
   * - DRC markers
     - 0
     - 0

What was not done
-----------------

``signoff run --release`` was not run on final-9. The open parasitics rows, and the idle-power check changed after
the run, mean the next closing run is the one to release from.
