Runs
====

Each row is one run of the flow. Figures are at the slow corner with 5% OCV
and the specification's uncertainty; placement timing is taken with a trial
clock tree that is not written back. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Cells
     - Record
   * - first placement, 140 um middle channel
     - global route (judgement)
     - -
     - -
     - -
     - 1,349
     - -
     - -
     - -
     - place_middle_channel
   * - ideal clocks (``e1385ef``)
     - detailed placement
     - -0.981
     - -8.300
     - -
     - 1
     - -
     - 55.4%
     - 38,748
     - place_timing
   * - trial tree, setup repair, kit SRAM Liberty (``a256252``)
     - detailed placement
     - -0.059
     - -0.318
     - -
     - -
     - -
     - 60.5%
     - -
     - place_timing
   * - LANES = 2, revised engine (``48fa415``)
     - detailed placement
     - -0.104
     - -1.938
     - -
     - -
     - -
     - 57.8%
     - 41,562
     - synth_lanes

Synthesis of ``48fa415`` gave 36,289 cells, 6,320 of them registers. The
placed netlist of that run was proved equal to the RTL with scan and test
mode held low.

``runs/placed.png`` is made by ``make runs/placed.png``, which shrinks the
picture that the placement stage draws.
