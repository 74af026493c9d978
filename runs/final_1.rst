Whole sign-off from a clean checkout (final-1) and its DRC repair (final-2)
==========================================================================

final-1 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit de5bac3, with an empty build folder:
synthesis of the frozen RTL (f45daec), the whole layout flow, the GDS, the hand-off views, the sign-off command with
every check in both modes, and the project's own checks beside it. It took 74 minutes on 15 cores. The command's
lines and the checks' output are in ``runs/final_1_signoff.txt``.

.. code-block:: text

   OPEN  drc          3 of 9 items passed, 3737 s
           fail rule/M2Fil.b: 61 of 'Min. Metal2:filler space = 0.42' at (1347.05, 622.62) ...
           fail rule/Slt.c.TM2: 7 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (2015.00, 307.02) ...
   SIGNOFF OPEN siracusa_ppb (not signed off): 27 passed; open: routing, drc, electrical

Every check passed but three. ``electrical`` (the locked PCI driver and load) and ``routing`` (the bond pads on
TopMetal2) are the open items known before. DRC found no density or spacing fault in the routed design, and 104
markers in two groups, both from the new landing straps and fill:

* Slt.c on TopMetal1 (3) and TopMetal2 (7): the landing straps of the ten supply pads were as wide as the pads' rails,
  40 to 65 um, and the kit allows 30 um of metal without slits.
* M2Fil.b to M5Fil.b (61, 22, 7, 4): the fill fitted its raster to each polygon of the open area, so boxes of two
  neighbouring polygons could come closer than the kit's 0.42 um filler spacing.

The 1,138 Pad.fR markers (recommended metal exit length at the bond pads) lie inside the kit's I/O cells and bond pads,
which sign-off does not count. Of the project's checks, the scan shift (7,379 flops in 8 chains), the four-state check
and the clock report passed, and the idle-power check failed at 56.7%, so ``make signoff`` ended with an error.

Commit caac37f splits each landing into parallel straps of at most 26 um, 5 um apart, and keeps the fill on one
raster over the die on every layer, with the 2 um squares ahead of the strips on Metal2 to Metal5. final-2 took
final-1's synthesis and placement checkpoints, ran the flow again from the power grid stage with those scripts, and
ran the whole sign-off command on the result. Its netlist, components and signal nets are the same as final-1's
(compared in the DEF: only the special nets differ), so the project's checks of final-1 stand for final-2 and were
not run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1 (de5bac3)
     - final-2 (caac37f)
   * - DRC markers counted by sign-off
     - 104
     - 1 (TM2.b)
   * - setup slack, slow corner
     - +1.443 ns
     - +1.443 ns
   * - hold slack, fast corner
     - +0.117 ns
     - +0.117 ns
   * - static drop at 59.7 mW, worst net
     - 0.080% (0.958 mV, VSS)
     - 0.084% (1.01 mV, VSS)
   * - global fill density, Metal2 to Metal5
     - 43.0 to 52.3%
     - 40.3 to 49.9%
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF OPEN, 26 passed (lock not applicable: the run folder had no locked copy beside it)

final-2's DRC left one marker, which the split landings brought in:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3781 s
           fail rule/TM2.b: 1 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (328.30, 1257.35)

At the west VDD pad the third piece of the landing ended 1.62 um short of a horizontal TopMetal2 mesh strap of the
same net. Commit f653b47 draws a piece on to meet its net's own metal when it ends within 3 um of it. The kit's
TopMetal1, TopMetal2 and TopVia2 tables, run alone on the sealed layout before fill, find the TM2.b marker on final-2's
layout and none on the rebuilt one (drc-3 in the run table). The whole DRC and the rest of sign-off were not run on
that layout, so the next whole run is the one to confirm it. The command's lines of final-2 are in
``runs/final_2_signoff.txt``.
