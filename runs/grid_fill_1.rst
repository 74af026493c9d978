Feed points at the core supply pads and fill density (grid-1)
=============================================================

Source: the route-6 netlist (commit db32cf4) taken again from the power grid stage to a filled GDS with the grid and
fill scripts of commit 420c615 (grid-1). Checks run: ``grid``, ``power``, ``ir``, ``routing``, ``antenna``, the bench,
the kit's density deck, and the kit's full DRC deck without its density and off-grid parts. Not run on grid-1: LVS,
slack and electrical. The full deck's extra-rules part gave no result in 99 minutes and was stopped.

The old grid joined the pad ring's rails to the core ring only on the east and west sides, through straps at every pad
and filler, none of them inside a supply pad's footprint, and the north and south supply pads reached the core only
along the pad ring's rails. The power step fed each pad at the ring segment nearest it (the north pad
``u_pad_vdd_0`` at the north-west corner), and the committed sources were ring points that no flow step wrote. The
VSS ring on TopMetal1 was also cut on the east and west sides, where the turned SRAMs stand flush with the core edge:
their macro grid's 2 um halo, with the TopMetal1 spacing, reached past the inner ring (east y 654 to 1359 and 1390
to 2107 um, west y 930 to 2369 um).

The grid now lays one landing strap from the core ring to the rail of each of the ten core supply pads, found from
the pad instances, with TopVia2 arrays that skip the pads' own cuts and the grid's (the first arrays broke TV2.a and
TV2.b against them). The pad connections at every other pad and filler are gone, the turned SRAMs' grid has no halo on
its long sides, and the stage ends with a grid check on VDD and VSS that fails without the landings. The power step
writes the middle of each landing as the feed point, and the configuration's sources are those ten points.

.. list-table::
   :header-rows: 1

   * - Net
     - route-5, old ring points
     - grid-1, ten landings
   * - VDD
     - 0.13% (1.56 mV)
     - 0.108% (1.30 mV)
   * - VSS
     - 0.13% (1.56 mV)
     - 0.122% (1.46 mV)

Both at the power virus's 74.2 mW on the route-6 netlist, against 1.6%. The flow's own vectorless drop fell from 0.72
and 0.75% to 0.57 and 0.62%.

On the fill, six 800 um windows were under the 25% minimum: five over the PHY, whose abstract had no shapes, and one
on Metal2 in the logic. The PHY's abstract now carries stand-in fill inside its obstructions, 1 um clear of every pin
(about 43% on Activ and Metal1 to Metal4, 51% on GatPoly), in place of the hard macro's own. On Metal2 to Metal5 the
fill raster is fitted to each open region, with a pass of 2 um squares before the strips.

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Layer
     - Before
     - After
   * - (400, 0)
     - Activ
     - 23.81%
     - 39.73%
   * - (400, 0)
     - Metal1
     - 24.23%
     - 40.16%
   * - (400, 400)
     - Activ
     - 23.92%
     - 38.06%
   * - (400, 400)
     - Metal2
     - 24.22%
     - 41.72%
   * - (400, 400)
     - Metal3
     - 22.78%
     - 39.27%
   * - (1200, 1200)
     - Metal2
     - 24.41%
     - 33.18%

The window figures come from a tile count that matched the deck within 0.2 points on the old GDS. The density deck
finds no violation on the new GDS (six before), and the lowest window on any layer is 30.7% (Metal5, over the PHY).
The full deck, density and off-grid aside, is clean but for Pad.fR, a recommended rule at the bond pads with the same
count on the old GDS. The off-grid part marks 512 shapes, all inside the kit's single-port SRAM cell. The fill step
takes about 13 minutes instead of 8.
