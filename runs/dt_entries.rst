Queue size at the first synthesis
=================================

The first synthesis of the whole chip was run at the slow corner with the registers kept for equivalence, once for each
queue size tried. The counts include pads, macros, tie cells and the buffers that synthesis inserts, and exclude scan,
the clock trees and placement repair.

.. list-table::
   :header-rows: 1

   * - ``DT_ENTRIES``
     - Cells
     - Registers
     - Cell area (um²)
   * - 4
     - 31,062
     - 6,842
     - 2,838,035
   * - 6
     - 32,613
     - 7,098
     - 2,862,857
   * - 8
     - 33,893
     - 7,354
     - 2,884,837

Each queue entry costs about 710 cells, most of them in ``dt_queue`` and ``prefetch``, so the rest of the chip is
about 28,200 cells. Four entries come nearest the planned 31,000, but the two prefetch SRAMs hold exactly eight entries of
256 bytes, so four entries would leave one of them without a use. ``DT_ENTRIES`` stays at 8, 9% above the estimate and
well inside the ceiling of 62,000. The utilization check holds the placed design to the core.
