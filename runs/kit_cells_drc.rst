Kit rules inside the pads, bond pads and SRAMs
==============================================

The kit's DRC decks, run on the area around the kit's own cells of the
final GDS, found two faults on every product that the sign-off run did not
show: TopVia2 arrays that the power grid drew over the supply pads' bond
pads, and Metal2 spacing where ``u_desc`` and ``u_headroom`` abutted. Both
are fixed, and the same decks now run on every product as an own check.
The fix of the second took two steps, since a first gap of 1 um broke the
kit's spacing between NWells of different nets. The check's first version
also counted markers of the kit's own cells and of its own cut; the second
counts none on any product, the kit's extra rules pass over the whole die,
and all three products sign off from a clean checkout and pass their
release runs.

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
   * - markers counted by the check with the extra rules, first and
       second version (see below)
     - -
     - -
     - 227; 0

Check
-----

``make drc-kit-cells`` (``-lp``, ``-sarmon4``) judges the final GDS around
every kit cell. A window reaches 10 um beyond a kit cell. The check copies
every shape and instance of the top cell within 30 um of a kit cell whole
into a cut, and completes every polygon that touches a window from the rest
of the die on its layer, outside the kit cells, so that a wire, implant or
tie that runs out of a window keeps its whole area and whatever a rule
reads within 20 um beside the window is there. It groups each kit cell
with the bond pads on it, and a second set of top cells holds one group of
each master, orientation and bond pad arrangement alone, in the layout's
orientation and with its first cell on the layout's place within a micron,
so that the grid and every rule that depends on direction see it as in the
layout. The kit's ``run_drc.py`` runs the main deck and the extra rules
(``sg13g2_maximal.drc``), with the recommended rules and without density,
on both, in parts side by side: one for each SRAM master with its
instances and one for each side of the pad ring, and the lone cells
likewise. Every marker is carried to its top cell's coordinates, through
every placement of the cell that holds it in the orientation that the
decks name (``bondpad_CDNS_701964819630:r90``), and then to those of its
group's first cell.

Only markers that touch a window count. A marker counts unless its group's
lone placement gives one of the same rule that holds it or stands at the
same place, to within 1 um. The tolerance takes in a kit cell's own marker
where it runs on into an abutting kit cell, such as the bond pad's space to
the guard ring that runs on from a pad into the I/O filler beside it. Every
table that the runner started must log its end, a kit cell placed off the
5 nm grid, with a magnification or as an array fails at once, and so does
a bond pad on no kit pad. The runs of the lone cells are kept under their
files' digests, behind a lock, and taken again by a later check, of the
same or another product, with the same kit cells.

The first bad input (``make drc-kit-cells-bad``) keeps 100 um around one
bond pad and draws the old 0.9 um via array over it, the second draws a
0.3 x 0.3 um Metal4 island 9.5 um outside the same bond pad, inside its
window, where a cut edge would also leave small pieces. The check must fail
them on TV2.a and M4.d.

First version
~~~~~~~~~~~~~

The check of ``ca437ad`` cut only the shapes and instances that touched a
window, placed one group of each kit master alone in one orientation, and
compared markers in the holding cell's coordinates, by variant name. On
the working builds of ``f5f3922`` it took about 96 minutes a product, one
run for the windows, and failed on all three:

.. code-block:: text

   drc-kit-cells: M3.d: 1 markers, at (1413.645, 1274.600) um
   drc-kit-cells: M4.d: 4 markers, at (1086.140, 1198.725); (982.940, 736.535); (986.780, 736.535) um
   drc-kit-cells: Pad.d1R: 77 markers, at (1855.442, 2405.000); (805.442, 2405.000); (615.780, 2404.693) um
   drc-kit-cells: Pad.kR: 144 markers, at (58.570, -11.430); (47.895, -22.105); (42.555, -32.785) um
   drc-kit-cells: pSD.k: 1 markers, at (1184.090, 1836.900) um
   drc-kit-cells: FAIL 227 markers of 5 rules around the kit cells

The revision gave M4.d 5, Pad.d1R 77 and Pad.kR 144 (226), the derivative
M4.d 1, Pad.d1R 1 and Pad.kR 144 (146). The 144 Pad.kR markers were the
bond pad's own TopVia2 cuts, reported in the ``r0`` variant of
``bondpad_CDNS_701964819630``, which the lone placements (``m0``, ``m45``,
``r90``) lacked. The 77 Pad.d1R markers were the bond pads' own space to
their pads' guard ring, one at each pad, 81.1 um long against the pad's
80 um where the ring runs on into the fillers, and short ones at the corner
of a pad beside a 2 um filler (``sg13g2_Filler200``). The decks reported
them in the top cell and the lone bond pads' in the variants of
``bondpad_70x70``, which the first version did not carry over to the
groups; on the derivative they reported all but one in the bond pad cell,
where the first version matched them. The M3.d, M4.d and pSD.k markers lay
on the windows' 10 um edge, on shapes whose polygon the cut had left
behind.

Not checked
-----------

Density is left out, since a cut of the die has none that means anything,
and so are the antenna rules, which the sign-off run judges. Markers that
touch no window are not counted. On every product they are small pieces of
wire (minimum area, M2.d to M5.d) and two spaces (M2.b or M3.b) at the edge
of the 30 um reach, where the cut leaves a piece of a wire behind. In a
trial that completed every polygon of the reach, not only those that touch
a window, they were LU.d and LU.d1 markers (a tie's Activ farther than 6 um
from a contact) on the rows' ties, carried on across the die without their
contacts. A marker of a kit cell's own rule inside or at the place of one
that the cell alone gives is taken as the kit's, even if a shape of the
flow adds to it there.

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
     - SIGNOFF PASS, 29 checks
     - +0.127, +0.080
     - 83.53 mW (core 34.15 mW); 0.40%
     - 11.34%; 350 (0.90%); 56.8%
   * - derivative
     - SIGNOFF PASS, 29 checks
     - +0.193, +0.070
     - 115.25 mW; 0.67%
     - 11.10%; 560 (1.09%); 58.1%

The derivative's setup slack fell from +0.726 ns to +0.193 ns, on
``u_lookahead``'s path from ``found_near[0]`` to ``range_end[2][4]``; its
global route had read +0.352 ns in ``func`` and +0.062 ns in ``shift``. The
revision's fell from +0.548 ns to +0.127 ns (``bist`` and ``func``, slow
corner). Neither cause was looked into. Coverage and mutants are unchanged
(99.78% of lines on every product, 28 of 30 and 17 of 20 mutants caught).
The revision's first whole run was ended by the machine running out of
memory, with three runs and three checks side by side. Its run on the
working build of ``50e4194`` (3,468 s), whose GDS a clean clone of that
commit built with the same MD5 as the working builds of ``f5f3922``, wrote
its rows.

Check results
-------------

The second version ran in the clean-checkout run below, on each product's
final GDS, three parts at a time beside the other products' runs, and
passed on all three:

.. code-block:: text

   two-lane     drc-kit-cells: PASS, no marker around the kit cells beyond their own (3848 s)
   revision     drc-kit-cells: PASS, no marker around the kit cells beyond their own (3365 s)
   derivative   drc-kit-cells: PASS, no marker around the kit cells beyond their own (4454 s)

The two-lane product's and the revision's checks ran side by side on the
same files of lone cells, so each made some of those runs and took the
others from the other's (three and five). On the
derivative, 265 kit cells form 196 groups of 52 kinds. The markers taken as
the kit's own are the bond pads' own TopVia2 cuts (Pad.kR, 144 a bond pad,
9,936), the SRAMs' pins off the Metal1 grid (metal1_pin_Offgrid, 6,144),
the bond pads' exit metal where a bond pad meets its I/O cell (Pad.fR, 965)
and the bond pads' space to their pads' guard ring (Pad.d1R, 69, one a
pad). Markers that touch no window, and are not counted, are small pieces
of wires at the edge of the 30 um reach that the cut leaves behind
(derivative: M2.d 152, M3.d 97, M4.d 25, M5.d 10, M3.b 2; two-lane: M2.d
134, M3.d 85, M4.d 20, M5.d 10, M2.b 2; revision: M2.d 70, M3.d 56, M4.d
23, M5.d 11, M3.b 2). The kit's extra rules over the whole die, below,
give none of them.

Both bad inputs failed on every product, the via array on TV2.a 100,
TV2.b 576 and Pad.kR 880, the island on M4.d:

.. code-block:: text

   drc-kit-cells: M4.d: 1 markers, at (1295.000, 2528.500) um
   drc-kit-cells: FAIL 1 markers of 1 rules around the kit cells

The first version of the check fails the island's layout the same way
(M4.d, 1 marker), so the second version drops no fault that the first
counted there.

The kit's extra rules over the whole die
----------------------------------------

``make drc-extra``, ``-lp`` and ``-sarmon4`` ran sign-off's DRC with the
kit's extra rules on, on each product's final GDS of a clean clone of
``50e4194`` (the same bytes as the working builds of ``f5f3922``), side by
side. Each passed with all six parts of the deck finished:

.. code-block:: text

   two-lane     PASS  drc          3 of 3 items passed, 8132 s
   revision     PASS  drc          3 of 3 items passed, 8249 s
   derivative   PASS  drc          3 of 3 items passed, 8996 s
                note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The markers that the kit cells check gives outside its windows are not
among them, nor among sign-off's DRC markers, which bears out their reading
as the cut's.

Clean checkout and release runs
-------------------------------

A clean clone of ``943cf70``, with its build folder an empty directory
under ``/var/cache``, built the three layouts from synthesis with
``make -j3 THREADS=3 gds gds-lp gds-sarmon4`` in 10 minutes. Their GDS MD5s
(two-lane ``617c8e76``, revision ``946e6aa1``, derivative ``c6435ede``) are
those of the working builds of ``f5f3922`` and of a clean clone of
``50e4194``. ``make signoff THREADS=3 SIGNOFF_FLAGS=--record
SIGNOFF_PRODUCTS=...`` then ran for each product side by side in that
clone, the revision's 15 minutes after the others:

.. code-block:: text

   SIGNOFF PASS sarmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record      (3,200 s)
   signoff: sarmon, 26 passed, 0 failed
   SIGNOFF PASS sarmon_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (4,875 s)
   signoff: sarmon_lp, 26 passed, 0 failed
   SIGNOFF PASS sarmon4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record     (3,644 s)
   signoff: sarmon4, 25 passed, 0 failed

Each count holds the whole run and the product's own checks, the view
checks and both bad inputs of the kit cells check among them. The clone's
work tree stayed clean, so the rows that ``--record`` wrote equal the
committed ones. ``signoff run signoff/NAME.toml --release`` then ran on the
same build for each product, each into a folder of its own, beside the own
checks:

.. code-block:: text

   SIGNOFF PASS sarmon: 30 passed; not applicable: frozen, rebuilt, levels, faults      (3,644 s, record 20 of 20)
   SIGNOFF PASS sarmon_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults   (5,005 s, record 21 of 21)
   SIGNOFF PASS sarmon4: 30 passed; not applicable: frozen, rebuilt, levels, faults     (4,030 s, record 20 of 20)

The clean run did not use an empty ``HOME``. ``.ci/run`` was not run on a
clean clone of this state before it landed.
