Closure of the routed chip
==========================

After the first whole sign-off run (``runs/route_first.rst``) three faults
of the layout were still known that the sign-off configuration does not
catch: global routing over the router's reserved capacity, four markers of
the kit's extra DRC rules, and an IR drop taken at the workload's power
rather than at the peak. Each was fixed at its cause, and the RTL changes of
the same round (``runs/bench_closure.rst``) went through the whole flow with
them.

Global routing overflow
-----------------------

On the layout of ``0de75dc`` global routing ended 18 tracks over the
reserved capacity on 15 gcell edges. The congestion report placed every one
at a corner of the channel between ``u_desc``/``u_headroom`` and
``u_delay``: the east corners of ``u_desc`` (y 1,202 um) and ``u_headroom``
(y 1,332 to 1,339 um), and the west side of ``u_delay`` at its two ends
(y 1,080 and 1,425 to 1,468 um). The channel itself was almost empty (its
tightest area 101% of what detailed routing can fill).

.. code-block:: text

   capacity:7 usage:9 congestion:2    (1180.8, 1202.4) - (1188.0, 1209.6)
   capacity:7 usage:9 congestion:2    (1180.8, 1332.0) - (1188.0, 1339.2)
   capacity:12 usage:14 congestion:2  (1188.0, 1332.0) - (1195.2, 1339.2)
   capacity:10 usage:11 congestion:1  (1404.0, 1080.0) - (1411.2, 1087.2)

The channel is the main way between the two cell bands across the middle
macro row, and every wire through it turns at the macro corners where it
opens into a band. Those gcells are cut by the macro's edge, the cells of the
band stand right against the corner and take Metal2 for their pins, and the
router held back two thirds of Metal2, half of Metal3 and 15% of Metal4. The
reserve had been set to shorten detailed routing, which on this chip takes
under ten seconds at any reserve.

Two changes followed. The corners beyond the halo of every macro that faces
a channel between macros take 20 um soft blockages, which keep logic away
from the turns, and the router holds back a third of Metal2 and Metal3 and
5% of Metal4. Judged at global route on the placement of ``0de75dc``, the
old reserve left 13 tracks on 11 edges, a third of Metal2 alone 1 track,
and a third of Metal2 with 5% of Metal4 none at the first route but 2 after
repair, at the corner of ``u_headroom``. With the corner blockages and the
new RTL, 4 edges of Metal3 were left just above ``u_headroom``, which a
third of Metal3 cleared. The stage now stops when any gcell edge is over
after the first route or after repair; run with the old reserve on the new
placement it stopped as it must (``groute: 25 gcell edges over capacity``).

.. code-block:: text

   groute: 0 gcell edges over capacity (9_groute_congestion.rpt)
   groute: 0 gcell edges over capacity (9_groute_congestion_repair.rpt)
   [INFO DRT-0199]   Number of violations = 0.

Slot rule on the pad feeds
--------------------------

A separate run of the kit's extra DRC rules on the GDS of ``0de75dc``
found four ``Slt.c.TM2`` markers, each 60 um by 47 um, on the TopMetal2
feeds that join the north and south VDD pads to the core ring. The feed was
drawn across the whole pin of those pads, 60 um wide, and the rule asks for
slots in top metal over 30 um wide. Every other feed was already narrowed to
20 um onto a strap. A feed wider than 20 um is now drawn as straps of at most
20 um with 10 um between them, three for each of those four pads.

IR drop at the peak
-------------------

The power of the first run came from the whole workload run, bring-up and
coefficient loading included, which queued a pulse every tick but scored 32
of the 64 points and left most link slots idle. The workload run now drives
the specification's peak (every point scored, a pulse scored every tick,
every link slot carrying changing data), and sign-off takes the power over
its 16 steady ticks alone (``[power]`` from ``workload_from_ns`` to
``workload_to_ns``).

Other changes of the round
--------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Unreachable branches in ``score`` and ``lookahead``, removed after a
       review of their coverage exclusions
     - 3 exclusions; coverage 99.77% of lines, 99.64% of branches
     - 1 exclusion (``mbist``'s recovery arm); 99.88%, 99.76%; final
       netlist proved equal to the synthesized one and to the RTL as
       before (whole run below)
   * - Lines of the top-level Makefile that name a tool of the tool layer
     - 4 (the equivalence target in its rule, the phony list and the CI
       steps, and its folder variable)
     - 0; the target is ``equiv`` and its command stays in ``tools/``
   * - Planned size in the specification
     - about 32,000 cells
     - 36,468 synthesized, with each unit's count beside the plan's
       estimate (``make unit-cells``); the design is unchanged

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``ab31cec``
rebuilt the chip in 28 minutes and renewed ``runs/signoff.csv``. Its GDS
(MD5 ``60ff577930b4fd73fd348f455bfdacbb``) is byte for byte the one of the
working tree, since the GDS now carries no time stamps, and the extra-rule
run below was made on it.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 225 s
   PASS  power        4 of 4 items passed, 515 s
         note: activity is counted from 4.25032e+06 to 4.578e+06 ns of the run's 4.634e+06
   PASS  ir           2 of 2 items passed
   PASS  lvs          28 of 28 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 1142 s
   SIGNOFF PASS sarmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   10 passed, 0 failed

The kit's extra rules
---------------------

``make drc-extra`` ran the extra rules on that GDS with every deck part
finished, and so did a run on the GDS of ``0de75dc`` for the count before
(same configuration, its own output folder). Each took about two hours, most
of it in the front-end part, which ran 7,296 s and 6,970 s on one core.

.. code-block:: text

   before (0de75dc)
   FAIL  drc          3 of 4 items passed, 7594 s
         fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1133.00, 304.85) ...
   after (ab31cec)
   PASS  drc          3 of 3 items passed, 7275 s
         note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

In both runs the front-end part also wrote 14,748 markers of two
recommended rules, ``Pad.gR`` (1,680, TopMetal1 enclosure of TopVia2 within
a bond pad) and ``Pad.kR`` (13,068, TopVia2 under a pad), all at the bond
pads, which are the kit's ``bondpad_70x70`` cells. Sign-off reads those cells
as black boxes and does not count them; the pads' own via stack was left as
the kit draws it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``0de75dc``)
     - After (``ab31cec``)
   * - Global routing, edges over the reserved capacity
     - 15 (18 tracks)
     - 0 after the first route and after repair
   * - Extra DRC rules, ``Slt.c.TM2``
     - 4
     - 0
   * - Extra DRC rules, sign-off's verdict, all six parts finished
     - FAIL, 4 markers (``Slt.c.TM2``)
     - PASS, 0 markers
   * - Power, typical corner
     - 53.9 mW (whole workload run)
     - 99.8 mW (peak window)
   * - Static IR drop, VDD and VSS
     - 0.31%, 0.40%
     - 0.38%, 0.55%
   * - Setup and hold slack (sign-off)
     - +0.701 ns, +0.056 ns
     - +0.477 ns, +0.033 ns
   * - Synthesized cells (sign-off count)
     - 36,253
     - 36,468
   * - Placed logic cells, utilization
     - 44,059, 57.6%
     - 44,335, 57.6%

Setup now binds in ``u_lookahead`` (``found_overlap`` to ``range_start``)
and hold at ``u_sums``'s data input at the fast corner, both met. The power
is 1.85 times the earlier figure, which averaged bring-up and loading in.
