Four-lane derivative: first full pass
=====================================

``make gds-sarmon4`` on commit ``4fe0393`` took the derivative from its
frozen RTL through scan, clock trees, spares and decap, global and detailed
routing, the repair stage and the final database to a sealed, filled GDS
(``build/sarmon4/flow/final.gds``). The floorplan and placement runs that led
to it are recorded in ``runs/sarmon4_place.rst``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement (trial tree)
     - setup +0.103 ns at the slow corner, 47,319 cells
   * - clock trees, spares and decap
     - 560 spares (1.13%), farthest core point 289.6 um from one; decap
       11.2% of the logic cell area, in every row with logic
   * - global routing
     - no gcell edge over, before and after repair
   * - detailed routing
     - 0 wiring faults
   * - repair stage
     - setup 0.770 ns and hold 0.087 ns met, nothing to repair
   * - GDS
     - seal ring, fill on every layer, 848 cells, none missing or empty

Whole sign-off
--------------

``signoff run signoff/sarmon4.toml`` on that layout, with all four modes,
ended::

    SIGNOFF FAIL sarmon4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed. ``record`` failed because
``runs/signoff.csv`` had no row for ``sarmon4`` yet; the clean-checkout run
of ``make signoff SIGNOFF_FLAGS=--record`` writes it. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, every mode
     - +0.744 ns (``u_lookahead``'s walk step to ``after_element``)
   * - hold, every corner and mode
     - +0.034 ns (fast corner, ``u_window`` to ``u_headroom``'s data pin)
   * - cells (sign-off's count)
     - 42,465 synthesized; 40,032 placed and routed, buffers and ties aside
   * - die
     - 6,702,921 um2 (2,589 um square)
   * - power, workload's peak window, typical corner
     - 116.1 mW
   * - static IR drop
     - 0.47% VDD, 0.68% VSS (limit 1.6%)
   * - DRC (591 rules with density), LVS, antennas, routing
     - clean
   * - equivalence of the final netlist to the synthesized one
     - 6,692 of 6,692 registers and 9 of 9 outputs proved
   * - RTL equivalence
     - passed, with 318 of 22,055 compare points (multiplier products)
       resting on 20,000 random cycles
   * - bench, coverage, mutants, gate-level simulation
     - passed at four lanes

The power is taken over the workload run's peak window, in which all 128
points are scored in every tick; at 1.25 times that power the drop would be
0.59% and 0.85% against the specification's 2%.

Own checks
----------

Run on the derivative's final netlist (``make <check>-sarmon4``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check, and its two bad placements
     - pass; both bad placements fail
   * - physical check, and its bad layout
     - pass (spares, decap in every row and within 100 um of every cell,
       wiring layers, utilization 57.5%); the bad layout fails
   * - scan shift, and the cut chain
     - pass; the cut chain fails. Also with the routed delays of the slow
       and fast corners, with no timing-check violation
   * - March C- self-test, and the stuck cell
     - pass; the stuck cell fails
   * - four-state reset check, and the flag without reset
     - pass; the flag without reset fails
   * - March C- with the routed delays, slow corner
     - **fails**. The first run had 335 setup and recovery timing-check
       violations on 16 flops, ``bist_fail`` unknown and a self-test that
       did not end. The first of them was the reset synchronizer's recovery
       check, short by 7 ps: the testbench released ``rst_n`` 1 ns after a
       clock edge, within the recovery time of the tree's delayed edge, and
       the check made the synchronizer unknown. The testbench now releases
       ``rst_n`` half a period after the edge. The run then still fails,
       with 469 setup violations on 15 flops (224 on
       ``u_verdict/nodes_clear[3]``, short by 87 ps every 80 ns; others in
       ``u_spi_port``, ``u_regs`` and ``u_lookahead``) and the ``BIST``
       register reading an unknown bit. The flagged change of
       ``nodes_clear[3]``'s D pin comes 1.29 ns after the clock's pad edge,
       before any path launched by that edge can arrive (sign-off's worst
       path to that pin has 5.7 ns of slack), so it is not one of the timed
       paths; its source is not found yet. The fast corner and the stuck
       cell with delays were not reached or did not fail as planted
   * - scan capture, zero delay
     - **fails**: in pattern 3 of 4 the reference run captured x in bits 0
       and 4 of ``u_headroom``'s read register. Two bits of one word point
       to a macro access that the random scan state makes with a partial
       bit mask, such as a read and a write at once, which the macro model
       leaves unknown; not confirmed. The capture runs with delays and the
       late-leaf bad input depend on this reference and were not judged

The release's capture simulation runs its four patterns without an
unknown. Both failures are left for the derivative's closure, together
with the sign-off limit on the die, which joins the derivative's locked
limits after this freeze.

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit ``ee1264d`` took 103 minutes for both products. It rebuilt the
derivative's layout with the same figures as above, and ended::

    SIGNOFF PASS sarmon_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: release, 20 passed, 0 failed
    SIGNOFF PASS sarmon4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: sarmon4, 13 passed, 5 failed

The five failed steps are the derivative's scan capture, capture with the
slow and fast delays, its late-leaf bad input (all behind the capture
reference), March C- with the slow corner's delays, and the stuck cell with
delays behind it. That checkout still released ``rst_n`` 1 ns after an edge
in the self-test run; the testbench change that followed it was run on the
release's delivered netlist from the same build, where March C- passed at
both corners with no timing-check violation and the stuck cell was caught.
