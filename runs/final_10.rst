Closing run final-10
====================

final-10 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit aebbcd3 with an empty build folder. It
is the closing run of release 1.3. Its RTL, constraints and layout scripts are those of final-9 (commit 4a9d8aa), and
the commits between change the idle-power check, the open-item list and documents. It ran synthesis, the whole layout
flow, the GDS with seal ring and fill, the hand-off views, the sign-off command in both modes, the project's checks
beside it and the supply-current check after it. It took 66 minutes on 15 cores: two for synthesis and the layout to
the final database, 17 for the seal ring and metal fill, and 47 for the sign-off command, whose DRC ran longest. final-9
took 144 minutes, of which about 46 were fill and 89 the command's DRC. The command's lines and the project's checks
are in ``runs/final_10_signoff.txt``.

Verdict
-------

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 140 s
           fail slow_1p08V_125C: 1 of 44301 loaded nets have no or partial parasitics (unrouted or open?): net9190
   OPEN  routing      5 of 6 items passed, 579 s
   OPEN  mutants      1 of 2 items passed, 1227 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2824 s
   SIGNOFF OPEN siracusa_ppb (not signed off): 27 passed; open: mutants, routing, parasitics; not applicable: frozen,
   levels, faults, record

The three open rows stand in ``signoff/pending`` as faults and limits of the command, and were retried here with
signoff 1.6d. The extraction again leaves pin B of ``remap12033`` apart from the rest of ``net9190``, the routing check
again counts the 67 signal ports on their bond pads and nothing else, and the mutant draw and its six survivors are
those of final-8 and final-9. Every other check of the command passed: timing in both modes at every corner,
crossings (15 of 15), equivalence, the RTL bench (15 of 15), the gate-level bench with memory BIST on the final netlist
(24 of 24), coverage, DRC with no marker, LVS (27 of 27), IR drop, antennas and the grid.

The project's checks passed: scan shift (7,482 flops in 8 chains, the 72 spare flops listed as held on their tie
nets), the four-state check, the clock report, the top-layer check, the ``tx_l0s`` code proof, the spare inventory,
idle power (12.4% of full load, with the 36 spare clock gates counted apart) and the supply current (worst segment
19.1% of its limit).

Same layout as final-9
----------------------

Every figure of the sign-off command, the clock report, the idle-power check and the supply-current check equals
final-9's, and ``make picture`` on final-10's layout gave ``doc/layout.png`` and ``doc/layout_spares.png`` byte for
byte. final-9's build folder was not kept, so its files were not compared byte for byte. The DEF in the hand-off folder
of final-10, which release 1.3 hands off, has SHA-256 ``c576ca89...0b76``.

The bench took 38.4 s of simulator time in this run, against 83 s in final-9 and 72 s in final-8, on the same bench and
RTL. The figure is the simulator's own time while the other checks of the command share the machine, so it follows the
load of the machine more than the bench.

Against release 1.2
-------------------

The comparison with final-8 (release 1.2) is that of final-9 (``runs/final_9.rst``), which this run repeats. The
growth in cells and area, and the changes in slack and skew that exceed a few percent, are traced here.

The cell count after synthesis rises by 317 (1.0%). Synthesis of the release 1.2 commit (1fd79d2) and of aebbcd3 with
the same script gives 31,187 and 31,504 cells in its own count and 7,482 registers in both. The difference by cell
kind is spread over the whole netlist: 16 more tie cells for the Revision ID, 221 more buffers, 359 more ``o21ai``
and 248 fewer ``a21o``, 116 fewer ``nor2`` and smaller shifts elsewhere, for 1,758 um2 more cell area in all. With the
Revision ID no longer a constant, the mapping of the flat netlist is redone from a different structure, and the
buffer count follows the mapper's timing estimate. Its worst path ran from the PCI ``AD`` input to the enable of the
``pclk`` root gate in release 1.2, and runs from a queue register to the enable of a ``pci_clk`` branch gate now.

The placed standard-cell area rises by 12,516 um2 (1.5%), and the spare groups take 13,978 um2 of it. The rest of the
logic, after repair, the clock tree and the hold buffers, is 1,462 um2 smaller than in final-8.

Setup slack at the slow corner falls from +1.417 to +1.190 ns. The worst path is now the enable of the ``pclk`` branch
gate 8 (from ``u_dll_tx.ackd_seq[1]``), whose slack moves by about 0.3 ns between placements. Shift setup rises from
+5.166 to +6.481 ns. The worst shift path is the combinational path from the ``scan_en`` input (15 ns input delay)
through its buffer tree to the output enable of ``pci_ad[0]`` (14 ns output delay), whose buffers the repair steps
rebuild in every placement. final-8's path was not kept, so which buffers changed is not known. The ``pclk`` skew at
the slow corner rises from 108 to 120 ps, within the command's clock check, and was not traced further.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-8 (release 1.2)
     - final-10 (release 1.3)
   * - cells after synthesis (sign-off count)
     - 31,157
     - 31,474
   * - standard-cell area, utilization
     - 816,527 um2, 44.1%
     - 829,043 um2, 44.8%
   * - spare cells, Revision ID tie cells
     - none
     - 1,008 in 36 groups (13,978 um2), 16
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
   * - wire length
     - 3,232,510 um
     - 3,208,378 um
   * - power virus, whole chip
     - 59.20 mW
     - 59.22 mW
   * - standard cells, full load, idle, idle over full load
     - 6.52 mW, 0.82 mW, 12.5%
     - 6.62 mW, 0.82 mW, 12.4%
   * - IR drop at the virus's power, VDD and VSS
     - 0.063%, 0.087%
     - 0.063%, 0.082%
   * - supply current, worst segment at 1.25 times the virus
     - 15.9%
     - 19.1%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Parasitics stand-in
-------------------

After the run, the project's check ``make spef-nets`` was added and run on final-10's build. It reads the hand-off SPEF
of each corner, the flow's own extraction of the same routed layout, and joins every net's pins through its
resistors. All 44,368 nets of two or more pins are whole at every corner, ``net9190`` among them, whose five pins meet
at one node with 2.0 to 4.2 ohm to each. Its test fails it on a copy with one pin's resistor taken out.

.. code-block:: text

   build/backend/final/siracusa_ppb_slow.spef: 44368 nets of two or more pins, 0 with a pin apart from the rest
   build/backend/final/siracusa_ppb_typ.spef: 44368 nets of two or more pins, 0 with a pin apart from the rest
   build/backend/final/siracusa_ppb_fast.spef: 44368 nets of two or more pins, 0 with a pin apart from the rest
   spef nets: passed

What was not done
-----------------

The release run is recorded apart, in the release notes. Self-heating of the clock wires stays unjudged, since the kit
gives no RMS current limit (document on IR drop).
