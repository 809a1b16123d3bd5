Kit rules inside the pads, bond pads and SRAMs
==============================================

The kit's DRC decks, run on the area around the kit's own cells of the
final GDS, found two faults on every product that the sign-off run did not
show: TopVia2 arrays that the power grid drew over the supply pads' bond
pads, and Metal2 spacing where ``u_desc`` and ``u_headroom`` abutted. Both
are fixed, and the same decks now run on every product as an own check.
The fix of the second took two steps, since a first gap of 1 um broke the
kit's spacing between NWells of different nets.

Cause
-----

Sign-off's DRC reads the kit's pads, bond pads, pad-ring corners and I/O
fillers and the SRAMs as black boxes, and counts no marker inside them.
The GDS of ``421ac7c`` (layouts of ``8909004``), cut to windows around those
cells and checked with the kit's main deck, gave these markers (the extra
rules were stopped before they ended on that file):

.. code-block:: text

   TV2.a   2400 markers   5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um
   TV2.b   6920 markers   5.24. TV2.b : Min. TopVia2 space: 1.06 um
   M2.b      12 markers   in RM_IHPSG13_1P_BITKIT_16x2_SRAM and _EDGE_LR of the 64x64 SRAM

The power grid's second pass, which adds the vias where a pad feed meets
its bar of the core ring, also joined the two top metals of each core supply
pad's bond pad with a 35 x 35 array of 0.9 um TopVia2 cuts at a 1.96 um
pitch. The bond pad carries its own cuts at a 5.335 um pitch. Where the two
sets overlap they merge into cuts of 0.94 um, and elsewhere they stand
closer than 1.06 um. The step that strips the generated vias inside the
pads looked at pad masters alone, and the bond pad is a cover master.

``u_desc`` and ``u_headroom`` stood back to back at mid-height, the first
in R0 and the second mirrored, so that the edges opposite their pins
touched. The kit's 64x64 SRAM draws Metal2 25 nm inside that edge, which
left Metal2 of the two macros 0.05 um apart along the whole edge (1,288
places in a flat check of the edge) against the kit's 0.21 um. The decks
report them in the bit cells, since both placements see the same neighbour.

Fix
---

The grid's via step now strips the generated vias inside cover masters as
well (``76547e7``), so 18 vias are removed on each product in place of 6,
and no ``via6_7_70000_70000`` array is left in the DEF. ``u_desc`` was first
moved 1 um down (``3b8ca9e``), for the kit's NWell space of 0.62 um, since
the SRAM draws NWell up to that edge. Sign-off's DRC then failed the
revision on the gap:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1969 s
           fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1082.16, 1275.25) in sarmon_chip, ...

The deck takes the two macros' wells as wells of different nets, so
``u_desc`` now stands 2 um below mid-height (``f5f3922``; on the derivative
its top edge is 16.9 um above it), and the macro step refuses two macros
closer than 2 um. Global route ended with no edge over capacity and
detailed routing with no violation on all three products.

.. list-table::
   :header-rows: 1

   * - Two-lane product, kit decks around the kit cells
     - ``421ac7c``
     - ``76547e7``
     - ``f5f3922``
   * - TV2.a, TV2.b
     - 2,400, 6,920
     - 0, 0
     - 0, 0
   * - M2.b (in the 64x64 SRAM's bit cells)
     - 12
     - 12
     - 0
   * - NW.b1 (sign-off, in the gap), at 1 um (``3b8ca9e``)
     - -
     - -
     - 0
   * - Pad.fR (recommended bond pad exit metal), metal1_pin_Offgrid (SRAM
       pins), which the kit cells alone also give
     - 965, 5,632
     - 965, 5,632
     - 965, 5,632
   * - markers counted by the check with the extra rules (see below)
     - -
     - -
     - 227

Check
-----

``make drc-kit-cells`` (``-lp``, ``-sarmon4``) takes every kit cell of the
final GDS, each with a 10 um margin, and copies every shape and instance of
the top cell that touches such a window whole into a new top cell, so that
no cut edge makes a marker. A second top cell holds one placement of each
kit cell alone, each pad with its bond pad. The kit's ``run_drc.py`` runs
the main deck and the extra rules (``sg13g2_maximal.drc``), with the
recommended rules and without density, on both. A marker counts unless the
cells alone give one of the same rule at the same place in the kit cell's
coordinates, to within 1 um, which is where the edges of a kit cell's own
marker run on into an abutting kit cell. Every table that the runner
started must log its end, and a kit cell placed off the 5 nm grid fails at
once. The run of the cells alone is kept under its file's digest and taken
again for a layout with the same kit cells.

The bad input (``make drc-kit-cells-bad``) keeps 100 um around one bond pad
and draws the old 0.9 um via array over it. The check fails on it:

.. code-block:: text

   drc-kit-cells: Pad.kR: 1424 markers, at (1275.550, 2459.270); (1275.550, 2469.070); (1275.550, 2474.950) um
   drc-kit-cells: TV2.a: 200 markers, at (1299.070, 2469.070); (1299.070, 2474.910); (1304.910, 2469.070) um
   drc-kit-cells: TV2.b: 576 markers, at (1303.890, 2464.862); (1295.130, 2469.970); (1294.090, 2473.859) um
   drc-kit-cells: FAIL 2200 markers of 3 rules around the kit cells

A kit pad moved by 1 nm in that input stops the check before the decks run
(``FAIL 1 kit cells placed off the 5 nm grid: sg13g2_IOPadIn``).

Not checked
-----------

Density is left out, since a cut of the die has none that means anything,
and so are the antenna rules, which the sign-off run judges. A marker of a
kit cell's own rule at the same place as one that the cell alone gives is
taken as the kit's, even if a shape of the flow adds to it there.

Sign-off
--------

The layouts of ``f5f3922`` were built again from the floorplan on working
builds with the thread count at 3, and their whole runs took ``--record``:

.. list-table::
   :header-rows: 1

   * - Product
     - Verdict
     - Setup, hold (ns)
     - Power; IR drop
     - Decap; spares; utilization
   * - two-lane
     - SIGNOFF PASS, 29 checks
     - +0.779, +0.062
     - 99.92 mW; 0.55%
     - 11.22%; 560 (1.21%); 58.3%
   * - revision
     - not finished when recorded
     - -
     - -
     - 11.34%; 350 (0.90%); 56.8%
   * - derivative
     - SIGNOFF PASS, 29 checks
     - +0.193, +0.070
     - 115.25 mW; 0.67%
     - 11.10%; 560 (1.09%); 58.1%

The derivative's setup slack fell from +0.726 ns to +0.193 ns, on
``u_lookahead``'s path from ``found_near[0]`` to ``range_end[2][4]``; its
global route had read +0.352 ns in ``func`` and +0.062 ns in ``shift``. The
cause was not looked into. Coverage and mutants are unchanged (99.78% of
lines on every product, 28 of 30 and 17 of 20 mutants caught).
The revision's first whole run was ended by the machine running out of
memory, with three runs and three checks side by side, and its second had
not finished when this was recorded. The own checks passed on every
product (two-lane 24, revision 22, derivative 23, the revision's two view
checks not run) but for ``drc-kit-cells``.

Check results
-------------

The check took about 96 minutes a product for the windows (its lone cells'
run was taken again from the first product's) and fails on all three:

.. code-block:: text

   drc-kit-cells: M3.d: 1 markers, at (1413.645, 1274.600) um
   drc-kit-cells: M4.d: 4 markers, at (1086.140, 1198.725); (982.940, 736.535); (986.780, 736.535) um
   drc-kit-cells: Pad.d1R: 77 markers, at (1855.442, 2405.000); (805.442, 2405.000); (615.780, 2404.693) um
   drc-kit-cells: Pad.kR: 144 markers, at (58.570, -11.430); (47.895, -22.105); (42.555, -32.785) um
   drc-kit-cells: pSD.k: 1 markers, at (1184.090, 1836.900) um
   drc-kit-cells: FAIL 227 markers of 5 rules around the kit cells

The revision gives M4.d 5, Pad.d1R 77 and Pad.kR 144 (226), the derivative
M4.d 1, Pad.d1R 1 and Pad.kR 144 (146). No TV2 or M2.b marker is among
them. The 144 Pad.kR markers are one bond pad's own TopVia2 cuts, reported
in an orientation of the bond pad cell that the lone placements, one
orientation for each kit cell, do not hold, and the Pad.d1R markers lie at
pads of such orientations. The M3.d, M4.d and pSD.k markers lie on the
windows' 10 um edge, outside the kit cells, where the cut keeps a shape
without the rest of its polygon, and where sign-off's whole-die deck, which
checks that area, found none. That reading rests on the places alone: the
check is to place each kit cell alone in every orientation and to judge
markers on the windows' edges before these can be counted as the kit's or
as artifacts. It stands in ``signoff/pending`` until then.
