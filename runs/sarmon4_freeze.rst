Four-lane derivative: RTL freeze and outline
============================================

The derivative's RTL is frozen at commit ``d726a90``: ``rtl/`` with the
capture ECO's patch and ``sarmon4/four_lanes.patch`` (``LANES`` = 4 in
``sarmon_chip`` and ``sarmon_core``, and ``CTRL.points``). ``make
sarmon4-synth`` synthesizes it at the slow corner with the release's script
and constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release freeze (``48fa415``)
     - Derivative freeze (``d726a90``)
   * - standard cells
     - 36,212
     - 42,424
   * - of them buffers, inverters and ties
     - -
     - 7,319
   * - registers
     - 6,320
     - 6,692
   * - standard cell area
     - 0.588 mm2
     - 0.664 mm2 (663,531 um2)
   * - macro area
     - 1.267 mm2
     - 1.267 mm2
   * - synthesis estimate of the clock
     - -
     - missed by 0.16 ns (wires, tree and port buffers estimated)

The 372 added registers and most of the 6,212 added cells are the second
pair of lanes in ``mac_lanes``: 16 multipliers of 12 x 12 bits, their
distribute registers and a four-way lane sum. The synthesis log reads::

    [FLOW-040] 42501 cells, 6692 of them registers, area 2923714.5; the clock
    of 10.00 ns is missed by 0.16 ns, by an estimate of the layout

(the 42,501 cells there include the 69 pads and 8 macros).

Outline
-------

At 53% utilization the cells and macros need a core of (0.6635 + 1.2666) /
0.53 = 3.642 mm2, 1,908.3 um square. Rounded up to whole sites and rows this
is 3,976 sites of 0.48 um by 505 rows of 3.78 um, 1,908.48 um by 1,908.90 um,
at the release's origin (339.84 um, 340.2 um). With the release's 340 um of
core ring, pad, bond pad and seal ring on each side, the die is 2,589 um
square, 6.703 mm2. The plan's estimate (core about 1,911 um, die about
2,591 um, 6.72 mm2) assumed 0.668 mm2 of cells; the frozen RTL gives 0.6%
less, which keeps the core at 505 rows.
