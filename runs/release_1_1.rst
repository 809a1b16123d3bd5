Release 1.1
===========

Release 1.1 is commit ``240b6c9``. It adds the ``capture`` timing
mode (``runs/capture_timing.rst``) and a scan capture simulation of the
netlist, which found the self-test enable changing with the chains and led
to the metal-only capture ECO (``runs/capture_eco.rst``). The delivered
layout is the ECO's, on the routed release 1.0 database. Its sign-off
configuration is ``signoff/sarmon_eco.toml``, with the same locked limits
and all four modes.

The run
-------

A clean clone of ``240b6c9``, with the build folder empty, ran
``make signoff SIGNOFF_FLAGS=--record`` in 55 minutes (3,275 s)::

   PASS  frozen       9 of 9 items passed, 296 s
   PASS  slack        84 of 84 items passed, 343 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sarmon_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   20 passed, 0 failed

The 20 steps are the sign-off run and 19 own checks: those of release 1.0
and, new, the capture simulation without delays, with the slow and fast
SDF, and with one late clock leaf (its bad input). The record check had no
figures of ``sarmon_eco`` to compare with; the run wrote them into
``runs/signoff.csv``, beside the release 1.0 rows of ``sarmon``, which are
those of a run with three modes. The ECO's GDS was byte for byte the one of
the working tree (MD5 ``63888e2192039ea1771179617ea3cfa5``). ``make gds`` in
the same clone rebuilt the release 1.0 GDS with MD5 ``8981f67c86a02a44b17fd3225f5913b9``, as before.

``signoff run signoff/sarmon_eco.toml --release`` then ran on the same build
in 26 minutes, with the record that the first run had written::

   PASS  drc          3 of 3 items passed, 1429 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarmon_eco: 31 passed; not applicable: rebuilt, levels, faults

``make drc-extra`` ran the kit's extra rules on the ECO's GDS in the working
tree (same MD5)::

   PASS  drc          3 of 3 items passed, 8043 s
           note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF PARTIAL sarmon_extra (not signed off): 1 passed; not run: ...

All six parts of the deck finished (863 rules). As on release 1.0, the
front-end part also wrote 14,748 markers of the recommended rules
``Pad.gR`` and ``Pad.kR`` on the kit's ``bondpad_70x70`` cells, which
sign-off reads as black boxes and does not count.

The CI script ran on another clean clone (of ``25f9c29``, which adds only
the tool layer's table) and passed its 7 steps in 9 minutes (542 s).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``1d0335e``)
     - Release 1.1 (``240b6c9``)
   * - Modes signed off
     - ``func``, ``shift``, ``bist``
     - ``func``, ``shift``, ``bist``, ``capture``
   * - Setup slack, slow corner
     - +1.091 ns (``u_pred`` read data)
     - +1.091 ns (the same path)
   * - Hold slack, fast corner
     - +0.056 ns (``u_delay`` data input)
     - +0.057 ns (the same path)
   * - Capture: setup slow, hold fast
     - not timed (+1.512 ns and +0.056 ns when timed later)
     - +1.511 ns (``rst_n`` bound), +0.057 ns
   * - Capture simulation, slow and fast SDF
     - 10 of 25,280 bits wrong at each corner
     - all 25,280 bits match
   * - Power, peak window, typical corner
     - 100.1 mW
     - 100.1 mW
   * - Static IR drop, VDD and VSS
     - 0.39%, 0.55%
     - 0.39%, 0.55%
   * - Synthesized cells (sign-off count)
     - 36,972
     - 36,264 (the ECO's RTL, synthesized again)
   * - Placed logic cells, utilization
     - 45,049, 57.9%
     - 45,049, 57.9%
   * - Spares
     - 560
     - 559 (one used by the ECO)
   * - ECO: cells added, nets rerouted
     - -
     - 0, 4
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (the same survivors)
   * - Coverage, lines and branches
     - 99.885%, 99.763%
     - 99.885%, 99.763%
   * - Equivalence to the RTL, points on random cycles
     - 173 of 20,939
     - 173 of 20,939

The hand-off timing models compared with this run's port figures as with
release 1.0's: within -0.007 to +0.004 ns on the west link, SPI and flags,
and 0.019 to 0.140 ns pessimistic on the east link.

Not checked or left open: the open items listed in the README.
