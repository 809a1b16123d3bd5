First routed chip and whole sign-off run
========================================

The frozen RTL was taken from placement through clock trees, spares and
decap, routing, repair, fill cells and the sealed, filled GDS, and the whole
sign-off ran on the result (``make signoff SIGNOFF_FLAGS=--record`` in the
working tree of commit ``e35f800``). Every check passed except one item of
``routing``, which is listed in ``signoff/pending``, and the project's ten
own checks passed. The run took 24 minutes of sign-off and about six
minutes of flow.

The GDS script committed in ``e35f800`` was not the one that run used, and
on a clean checkout it stopped with a name error before writing the GDS.
Commit ``0de75dc`` carries the working script, and ``make signoff`` on a
clean checkout of it rebuilt everything in 34 minutes and gave the same
figures: 29 checks passed, the record of ``runs/signoff.csv`` among them,
``routing`` open on the same item, and ten own checks passed.

From the clean run of ``0de75dc``:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 258 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  lvs          28 of 28 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 1578 s
   PASS  record       20 of 20 items passed, 0 s
         fail top_layer: 41 nets above Metal5: alarm on TopMetal2 at 958.000 105.000 um, ...
   SIGNOFF OPEN sarmon (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Hold that was not there
-----------------------

The first route, on a trial copy of the placed design with the earlier
1,850 um core, read a hold miss of 0.646 ns at the slow corner and 0.270 ns
at the fast one after extraction, all at SRAM data inputs, whose Liberty hold
is about 1 ns. The flow then showed setup 0.9 ns better than at global route,
which no extraction explains. The extraction had not reached the timer: the
layout tool keeps timing on its estimates, or here on bare pins, until the
parasitics are read back or the extraction is asked to time the design at
once. With that option the same database met hold by 0.094 ns and setup by
0.651 ns, and sign-off's own extraction later read the routed chip within 70 ps of the
flow. The
stages now time extracted wires that way, and their wire estimates follow
the same extraction rules.

Decap beside a macro's pin edge
-------------------------------

On the 1,871 um core the decap stage found 21 cells, in the rows just under
``u_desc``'s pin edge, with no decap within 100 um along their own row: the
placer packs those rows solid over more than 200 um to reach the macro's
pins. The spread rule now counts decap in any row within 100 um of a cell,
since neighbouring rows share the rails, and both the stage and
``scripts/check_physical.tcl`` use it.

Global routing
--------------

Global routing leaves 18 tracks over the reserved capacity on 15 gcell
edges, all on Metal2 in the channel between ``u_headroom`` and ``u_delay``,
hugging the two macros' edges, with free tracks on every edge, and detailed routing ends with no violation. Reserving less of
Metal2 moved the spot without clearing it (0.55: 8 tracks, 0.4: 3 tracks),
so the reservation of 0.65 stays and the spot is left as it is.

The kit's extra rules
---------------------

The configuration leaves the kit's extra DRC rules out, as a release run of
this size does. They were run once on the GDS of ``0de75dc`` from a
throwaway copy of the configuration with ``extra_rules = true`` and
``--only drc``. Five of the six parts of the deck finished and one found
markers: four ``Slt.c.TM2`` (TopMetal2 wide enough to need slots), each
60 um by about 47 um where a north or south VDD pad's TopMetal2 meets
the feed that the grid draws from it to the core ring (at x 1,103 um and
1,293 um on the south side, 816 um and 1,581 um on the north). The sixth part had
not finished after 80 minutes when the session ended and is not counted. The feeds are to
be split or slotted in the next layout change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial route, 1,850 um core
     - Whole run, clean checkout of ``0de75dc``
   * - Setup slack, slow corner (ns)
     - 0.651 (flow)
     - 0.701
   * - Hold slack, fast corner (ns)
     - 0.094 (flow)
     - 0.056
   * - Detailed-routing violations
     - 0
     - 0
   * - DRC markers (kit deck with density, extra rules left out)
     - not run
     - 0
   * - LVS
     - not run
     - clean, 402,696 instances and 44,630 nets compared
   * - Static IR drop, VDD / VSS
     - not run
     - 0.31% / 0.40% (limit 1.6%)
   * - Power, workload run, typical corner (mW)
     - not run
     - 53.9
   * - Clock latency / skew, slow corner (ns)
     - not run
     - 1.635 / 0.166
   * - Utilization (cells and macros, decap and fill aside)
     - not measured
     - 57.6%
   * - Placed cells (decap and fill aside)
     - not measured
     - 44,059

The IR drop is measured at the power of the sustained workload run (no
skipping, a descriptor every tick), not at 1.25 times a separate peak case;
at 0.40% it leaves a factor of four to the limit. The kit's extra DRC rules
were left out, as a release run of this size leaves them out. Hold at the
fast corner was 0.1 ns in the flow's estimate and 0.056 ns at sign-off,
which is the margin that the flow keeps in hand.
