Lane count at the first whole synthesis
=======================================

The whole chip was synthesized at the slow corner with both lane counts that
the row layout allows, on the RTL of commit ``a256252`` (engine before its
revision to the exact pulse bound), and again on the revised engine.

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES
     - All cells
     - Without buffers, inverters and ties
     - Registers
   * - before the exact pulse bound
     - 2
     - 36,289
     - 29,617
     - 6,320
   * - before the exact pulse bound
     - 4
     - 43,624
     - 35,921
     - 6,692
   * - exact pulse bound, core alone
     - 2
     - 36,049
     -
     -
   * - exact pulse bound, core alone
     - 4
     - 41,821
     -
     - 6,692

Two lanes come nearest the planned 32,000 cells on every count, so ``LANES``
is set to 2 and the chip supports 64 points. Most of the growth over the plan
is in the look-ahead (about 15,000 cells for the exact pulse bound, against
2,500 planned) and in the hold muxes of registers with enables, since the
kit has no enabled flop. Clock-gate inference in synthesis was not tried.
