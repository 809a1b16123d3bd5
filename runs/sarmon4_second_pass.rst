Four-lane derivative: second pass
=================================

The second pass rebuilt the derivative from synthesis after the macro
request hold (``runs/sarmon4_capture_memory.rst``) and with its middle
channel's rows taken out and global routing timing-driven
(``runs/sarmon4_groute_corner.rst``). ``make gds-sarmon4`` ran on commit
``0d726a7`` with the patch of ``ffcd39c``, which changes no layout input
beyond it, at 8 threads.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 42,897 cells with the pads and macros (42,501 at the freeze)
   * - placement (trial tree)
     - setup -0.320 ns at the slow corner, within 5% of the period; 47,882
       cells
   * - clock trees
     - setup +0.942 ns, hold +0.100 ns
   * - spares and decap
     - 560 spares (1.10%), farthest core point 290.2 um from one; decap
       11.1% of the logic cell area, in every row with logic
   * - global routing, timing-driven
     - no gcell edge over, before and after repair; setup +0.971 ns
   * - detailed routing
     - 0 wiring faults
   * - repair stage
     - setup 0.932 ns and hold 0.091 ns met, nothing to repair
   * - GDS
     - seal ring, fill on every layer, 849 cells, none missing or empty

Whole sign-off
--------------

``signoff run signoff/sarmon4.toml`` on that layout, all four modes, passed
every check but ``record``, whose row still held the first pass's count of
excepted endpoints (8,426, now 7,190)::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 7190, recorded as 8426 (within 0.02)
    SIGNOFF FAIL sarmon4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second whole run with ``--record`` wrote the ``sarmon4`` rows of
``runs/signoff.csv`` anew and ended::

    SIGNOFF PASS sarmon4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup, slow corner, every mode
     - +0.744 ns
     - +0.902 ns
   * - hold, every corner and mode
     - +0.034 ns
     - +0.055 ns
   * - synthesized cells (sign-off's count)
     - 42,465
     - 42,861
   * - die (goal 6,705,000 um2)
     - 6,702,921 um2
     - 6,702,921 um2
   * - power, workload's peak window, typical corner
     - 116.1 mW
     - 115.35 mW
   * - excepted endpoints
     - 8,426
     - 7,190
   * - static IR drop, VDD and VSS (limit 1.6%)
     - 0.47%, 0.68%
     - 0.48%, 0.67%

The project's own checks of the final layout and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check and its two bad placements
     - pass; both bad placements fail
   * - physical check and its bad layout
     - pass (utilization 57.8%, decap 11.07%, spares within 290.2 um,
       0 of 51,352 nets above Metal5); the bad layout fails
   * - scan shift, without delays and at the slow and fast corners, and
       the cut chain
     - pass; the cut chain fails without delays and at the fast corner
   * - March C- without delays, at the slow and fast corners, and the
       stuck cell
     - pass, no timing-check violation; the stuck cell fails without
       delays and at the fast corner
   * - four-state reset check and its bad input
     - pass; the bad input fails
   * - scan capture reference, directed first-load run, capture at the
       slow and fast corners
     - pass, 0 unknown bits, no timing-check violation
   * - late clock on the capture's fast corner
     - fails as planted, 2 mismatches, both on the late flops

The late-clock bad input of the capture check makes one clock leaf late on
the release. No leaf of the derivative qualifies: its chains are stitched
across leaves, and every leaf holds a flop whose scan input comes from
another leaf over a path as short as its shortest capture path (about
0.1 ns at the fast corner), so a late leaf would fail the shift first. The
script then makes the clock pins of the chains' first flops 10 ns late
(each shifts from its pad, which changes at the falling edge), leaving out
the flops of the SPI port, the registers, the self-test controller and the
memory wrappers, which the bench's self-test uses before the patterns. Seven
flops qualified, and the run failed on two captures of
``u_mac_lanes/product_ii[3][20]``, with no timing-check violation.

Release run
-----------

``signoff run signoff/sarmon4.toml --release`` on the same build, after the
rows were written, ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sarmon4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Like the release's, it leaves the kit's extra DRC rules out (a release of
over 10,000 cells); ``make drc-extra-sarmon4`` runs them apart.

Extra DRC rules
---------------

``make drc-extra-sarmon4`` ran the kit's extra rules on the same GDS (MD5
``52f5c08e067af40f78c0d479f4a8c9a8``) with every deck part finished::

    PASS  drc          3 of 3 items passed, 7603 s
            note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PARTIAL sarmon4_extra (not signed off): 1 passed; not run: ...

The deck ran 863 rules, as on the release. The markers that it does not
count lie inside the kit's pad and bond pad cells, which sign-off reads as
black boxes, as on release 1.1.

Hand-off views
--------------

``make handoff-sarmon4`` wrote the derivative's views into
``build/sarmon4/handoff`` (worst slack of the views' timing: setup 0.901 ns
slow, hold 0.055 ns fast). Its pad list equals ``doc/pads.rst`` in every
column but the bond pad centres::

    pads-sarmon4: west side, bond pad centres moved by +0.0, +19.0 um
    pads-sarmon4: east side, bond pad centres moved by +38.0, +19.0 um
    pads-sarmon4: north side, bond pad centres moved by +19.0, +38.0 um
    pads-sarmon4: south side, bond pad centres moved by +19.0, +0.0 um

``make check-views-sarmon4`` failed at every corner on one figure::

    check_views: FAIL link_data[11]  max  model   3.9448 ns  sign-off   2.9046 ns  difference  1.0401 ns
    check_views: FAIL, 1 of 69 port figures differ by more than 0.010 ns or are missing

Sign-off's worst path from ``link_data[11]`` ends at the scan input of
``u_spi_port/held_wdata[23]``, the first flop of chain 11, which runs on
``spi_clk`` in operation. That path is bounded by the 10 ns maximum delay
without clock latency from ``clk`` to ``spi_clk``, which arcs relative to
``link_clk`` cannot carry, as for ``rst_n`` and ``spi_cs_n``. The pad's
functional path to ``u_link_rx/data_in[11]`` has 3.868 ns in sign-off. An
attempt to leave every path to a scan-data pin out of sign-off's figures
made eight other pads differ, because the models do carry the scan inputs
of flops on ``link_clk``, so it was dropped. The miss stands in
``signoff/pending``. The bad input (the fast model against the slow
corner's figures) failed on 69 of 69 figures, as it must.

Later, in release 2.0 (``runs/release_2_0.rst``): the model's 3.945 ns was
its ``spi_clk`` figure, which the check took because it read only the first
path group; the model's ``clk`` figure for the pad is 3.870 ns. The check
now compares by capturing clock and passes; the pending row is removed.

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``8247361``,
with an empty build folder, rebuilt both products from synthesis in 114
minutes, and ``make gds`` then built the release 1.0 GDS:

.. list-table::
   :header-rows: 1

   * - Product
     - Whole run
     - Own checks
     - GDS MD5
   * - release 1.1 (``sarmon_eco``)
     - SIGNOFF PASS, 30 checks
     - 20 of 21 pass; ``sim-capture-first-load`` fails (23 unknown bits),
       as listed
     - ECO ``63888e2192039ea1771179617ea3cfa5``, release 1.0
       ``8981f67c86a02a44b17fd3225f5913b9``, both unchanged
   * - ``sarmon4``
     - SIGNOFF PASS, 29 checks
     - 21 of 22 pass; ``check-views-sarmon4`` fails on ``link_data[11]``,
       as listed
     - ``52f5c08e067af40f78c0d479f4a8c9a8``, the working build's

The ``--record`` rows it wrote equal the committed ones for both products.
The make run ended with exit status 2 because of the two listed misses.
