Closing run final-8
===================

final-8 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 1fd79d2 with an empty build folder: the
L1 RTL of final-7 with the corrected PHY model in the bench and a new metal fill. It ran synthesis, the whole layout
flow, the GDS with seal ring and fill, the hand-off views, the sign-off command with every check in both modes, and
the project's own checks beside it. It took 146 minutes on 15 cores, of which the fill took 46 and DRC 96. The
command's lines and the project's checks are in ``runs/final_8_signoff.txt``.

Metal fill
----------

final-7's DRC found one 800 um window of Metal2, centred at (1,200 um, 1,600 um), under the 25% that M2Fil.h asks.
In that part of the core the drawn Metal2 covers only 8.6%, but pin vias and short routes split the free space into
gaps of 2 to 3 um. The fill's 4 um strips at 0.5 um spacing left most of those gaps empty, and the fill covered 14.5%.
Commit aaf133e gives Metal2 to Metal4 the kit's least filler spacing of 0.42 um (MxFil.b and MxFil.c), strips of
1 x 2 um along the routes, and then 1 x 1 um squares, the kit's least filler width, on four rasters shifted by a
quarter pitch. Metal1 and Metal5 keep their fill.

The trial fill-1 took the fill script through several variants on final-7's layout, cropped to 1,000 um around the
failing window, and then ran the chosen one on the whole of final-7's sealed GDS:

.. list-table::
   :header-rows: 1

   * - Fill on final-7's layout
     - Metal2
     - Metal3
     - Metal4
   * - final-7's fill, window at (1,200 um, 1,600 um)
     - 23.1%
     - 25.2%
     - 26.8%
   * - 0.42 um spacing alone
     - 25.0%
     - 26.8%
     - 28.4%
   * - 0.42 um spacing, 1 x 2 um strips, 1 x 1 um squares (commit aaf133e)
     - 28.1%
     - 29.0%
     - 30.0%
   * - commit aaf133e, least window on the die
     - 28.1%
     - 29.1%
     - 30.2%

No filler in the cropped trial was narrower than 1 um or closer than 0.42 um to other metal of its layer. Over the
whole die the fill now gives Metal2 41.6%, Metal3 50.0% and Metal4 50.4% (40.0%, 48.6% and 48.8% before). The fill
step takes 46 minutes against 21, for the eight small passes on each of the three layers.

The layout under the fill is final-7's. Synthesis and the layout flow are deterministic, and final-8's DEF, netlists,
SPEF and Liberty views are byte for byte those of final-7, so every timing, power and IR figure repeats.

Verdict
-------

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1142 s
           fail top_layer: 67 nets above Metal5: pci_ad[0] on TopMetal2 at 105.000 368.000 um, ... and 62 more
   PASS  bench        15 of 15 items passed, 1149 s
   PASS  gatesim      24 of 24 items passed, 1825 s
   OPEN  mutants      1 of 2 items passed, 2066 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  lvs          27 of 27 items passed, 2175 s
   PASS  drc          3 of 3 items passed, 5767 s
   SIGNOFF OPEN siracusa_ppb (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, levels,
   faults, record

Every check but the two open rows passed: timing in both modes at every corner, crossings (15 of 15), equivalence, the
RTL bench (15 of 15 items), the gate-level bench with memory BIST on the final netlist (24 of 24), coverage, DRC with
no marker, LVS, IR drop, antennas, the grid and the electrical checks. The 1,138 markers inside the pad cells, where a
bond pad meets its I/O cell, are not counted, as before. The bench's runs took 72 s in all, against 82 s in final-7
and the near 40 s they were to stay at.

The routing and mutants rows were retried in this run with signoff 1.6d. The routing check again counts the 67 signal
ports on their TopMetal2 bond pads and nothing else, and the project's top-layer check passed on the same layout. The
mutant draw is that of final-7, with the same six survivors, each with its reason in the specification, and ``make
tx-l0s-code`` proved survivor 6 unreachable again.

Release run
~~~~~~~~~~~

release-3 is ``signoff run signoff/siracusa_ppb.toml --release`` on a clean checkout of the release commit 686dd15 with
final-8's build folder, in 34 minutes. The release bars accept no open item, so it printed ``SIGNOFF FAIL siracusa_ppb
(not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, levels, faults``, with the same figures
for both rows. Its lines are in ``runs/release_3_signoff.txt``.

Project's checks
~~~~~~~~~~~~~~~~

The scan shift (7,482 flops in 8 chains), the four-state check (29,867 samples, none unknown), the clock report, the
top-layer check, the proof for survivor 6 and the idle-power check passed:

.. code-block:: text

   run           from_us    to_us window_us     sequential  combinational  clock_tree  clock_gate  standard_cells
   idle            170.2    267.2     97.0         0.3725         0.0371      0.3848      0.0236          0.8180
   idle_l1         187.0    267.2     80.1         0.0992         0.0066      0.2293      0.0089          0.3440
   workload        281.8    384.0    102.3         3.6584         0.5587      2.0978      0.2054          6.5204
   idle over full load: 12.5% (at most 15%)
   POWER PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - final-7
     - final-8
   * - DRC markers
     - 1 (M2Fil.h)
     - 0
   * - gate-level bench with memory BIST
     - 0 of 24 (PHY model's start-up check)
     - 24 of 24
   * - least Metal2 density in an 800 um window
     - 23.1%
     - 28.1%
   * - bench time in sign-off
     - 82 s
     - 72 s
   * - whole run, of it fill and DRC
     - 127 minutes, 21 and 101
     - 146 minutes, 46 and 96
   * - setup and hold slack, functional, slow and fast
     - +1.417 ns, +0.122 ns
     - +1.417 ns, +0.122 ns
