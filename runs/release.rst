Release 1.0
===========

Release 1.0 is commit ``1d0335e``. Three changes separate it from the
closure run of ``ab31cec``: the register file keeps a taken memory window
access granted until it is issued (``runs/bench_window.rst``), the global
router keeps 10% of Metal5 in reserve instead of 15%, and the hand-off
views gained SPEF and a timing model at each corner with a check against
sign-off.

Global routing after the register-file change
---------------------------------------------

The changed register file moved the placement, and the first global route
stopped the flow::

   groute: 3 gcell edges over capacity (9_groute_congestion.rpt)
   comment: capacity:23 usage:24 congestion:1
   bbox = (1065.6000, 1346.4000) - (1072.8000, 1353.6000) on Layer -

All three edges were horizontal, one track over, in one gcell column 6 to
78 um above the pin edge of ``u_headroom``. The nets on them were the read
data of ``u_coef_a``, ``u_desc`` and ``u_headroom`` and the register file's
read data, which gather there from every memory on their way to the window
read multiplexer. Metal3 and Metal5, the horizontal layers, were both full
on those edges. Two reserves were tried at global route from the same
database:

.. list-table::
   :header-rows: 1

   * - Reserve
     - First route
     - After repair
   * - Metal3 30%, Metal5 15% (as before)
     - 3 edges over
     - not reached
   * - Metal3 25%, Metal5 15%
     - 0
     - 2 edges over, at the east corner of ``u_headroom``
   * - Metal3 30%, Metal5 10%
     - 0
     - 0

Metal5 has no cell pins to reach, so the smaller reserve costs detailed
routing little. The router then finished with no violation, and the
extracted timing needed no repair round.

Hand-off views
--------------

The hand-off SPEF had been written from the layout tool's own extraction,
at one corner. On the layout of ``ab31cec`` that extraction gave 506 pF of
wire capacitance in total, against 430 pF from OpenROAD's extraction with
the kit's rules, which sign-off reads. ``make parasitics`` now extracts with
OpenROAD and writes the slow, typical and fast SPEF (capacitance times
1.12, 1 and 0.88). On both layouts its typical file equals sign-off's
typical parasitics net for net (442 pF in total on release 1.0). The timing models and the SDF read
those files. ``make check-views`` then compares each model, in a board-level
netlist under ``func.sdc``, with the slack that the sign-off run gives at
every signal pad:

.. list-table::
   :header-rows: 1

   * - Corner
     - West link, SPI, flags (43 figures)
     - East link (26 figures)
     - Not compared
   * - slow
     - -0.007 to +0.003 ns
     - -0.140 to -0.044 ns
     - ``rst_n``, ``spi_cs_n`` max
   * - typical
     - -0.001 to +0.004 ns
     - -0.088 to -0.024 ns
     - the same
   * - fast
     - -0.002 to +0.002 ns
     - -0.061 to -0.019 ns
     - the same

The first comparison, before the check propagated the clocks into the
model, was off by 1.4 to 4.5 ns on every port, because the model's clock
insertion arcs were not used. The east link's remaining difference is the
clock reconvergence credit that the flat layout gets and a one-cell model
cannot (0.045 ns on ``tx_data[0]`` in sign-off's slow report, against a
difference of 0.044 ns). The two bounds without clock latency read 0.6 to
1.4 ns higher in the models. The fast model checked against the slow
corner's figures fails 68 of 69 figures (``make check-views-bad``).

The run
-------

A clean clone of ``1d0335e``, with the build folder empty, ran
``make signoff SIGNOFF_FLAGS=--record`` in 38 minutes::

   SIGNOFF PASS sarmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   17 passed, 0 failed

The 17 steps are the sign-off run and 16 own checks: the floorplan check,
the physical check and its bad input, the scan, self-test and four-state
simulations of the final netlist and their bad inputs, the scan and
self-test simulations with the slow and fast SDF and their bad inputs,
``make handoff`` (pad list equal to ``doc/pads.rst``), ``check-views`` and
``check-views-bad``. The GDS was byte for byte the one of the working tree
(MD5 ``8981f67c86a02a44b17fd3225f5913b9``).

``signoff run signoff/sarmon.toml --release`` then ran on the same build in
21 minutes, with the record that the first run had written::

   PASS  drc          3 of 3 items passed, 1255 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarmon: 30 passed; not applicable: frozen, rebuilt, levels, faults

As the note says, a release run of this size leaves the kit's extra rules
out. ``make drc-extra`` ran them on the same GDS, in the working tree, whose
build of ``1d0335e`` gave the same MD5:

   PASS  drc          3 of 3 items passed, 7666 s
           note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF PARTIAL sarmon_extra (not signed off): 1 passed; not run: ...

All six parts of the deck finished (863 rules), the front-end part in
7,301 s on one core. As on the closure layout, that part also wrote 14,748
markers of the recommended rules ``Pad.gR`` and ``Pad.kR`` on the kit's
``bondpad_70x70`` cells, which sign-off reads as black boxes and does not
count.

The CI script ran on another clean clone of ``1d0335e`` and passed its 7
steps in 7 minutes 40 seconds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ab31cec``
     - Release 1.0 (``1d0335e``)
   * - Setup slack, slow corner
     - +0.477 ns
     - +1.091 ns (``u_pred`` read data)
   * - Hold slack, fast corner
     - +0.033 ns
     - +0.056 ns (``u_delay`` data input)
   * - Power, peak window, typical corner
     - 99.8 mW
     - 100.1 mW
   * - Static IR drop, VDD and VSS
     - 0.38%, 0.55%
     - 0.39%, 0.55%
   * - Synthesized cells (sign-off count)
     - 36,468
     - 36,972
   * - Placed logic cells, utilization
     - 44,335, 57.6%
     - 45,049, 57.9%
   * - Global routing, edges over the reserve
     - 0
     - 0
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.885%, 99.763%
     - 99.885%, 99.763%
   * - Equivalence to the RTL, points on random cycles
     - 174 of 20,939
     - 173 of 20,939

Not checked or left open: the open items listed in the README stand as
before, except the lost window access, which is fixed.
