Runs
====

Each row is one run of the flow. Figures are at the slow corner with 5% OCV
and the specification's uncertainty, and hold at the fast corner; placement
timing is taken with a trial clock tree that is not written back. Routed
figures are sign-off's where the whole run was made, else the flow's on
extracted wires. Overflow counts tracks over the global router's reserved
capacity. A dash means the stage was not reached.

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

   * - trial route, 1,850 um core, no spares
     - fill cells
     - +0.651
     - 0
     - +0.094
     - 57 (all edges with free tracks)
     - 0 (router)
     - -
     - -
     - route_first
   * - RTL freeze outline, bond pads, spares and decap (``0de75dc``)
     - sealed, filled GDS; whole sign-off
     - +0.701
     - 0
     - +0.056
     - 18 (all edges with free tracks)
     - 0 (router and kit deck)
     - 57.6%
     - 44,059
     - route_first
   * - closure: feeds in straps, channel mouths, router reserve, peak
       workload, RTL fixes (``ab31cec``)
     - sealed, filled GDS; whole sign-off, SIGNOFF PASS
     - +0.477
     - 0
     - +0.033
     - 0
     - 0 (router, kit deck and its extra rules)
     - 57.6%
     - 44,335
     - closure_layout, bench_closure
   * - release 1.0: window grant kept, Metal5 reserve 10%, hand-off
       parasitics and timing models (``1d0335e``)
     - sealed, filled GDS; whole sign-off and release run, SIGNOFF PASS
     - +1.091
     - 0
     - +0.056
     - 0
     - 0 (router, kit deck and its extra rules)
     - 57.9%
     - 45,049
     - release, bench_window
   * - release 1.1: capture mode, metal-only capture ECO on the release 1.0
       database (``240b6c9``)
     - sealed, filled GDS; whole sign-off with four modes, SIGNOFF PASS
     - +1.091
     - 0
     - +0.057
     - 0
     - 0 (router and kit deck)
     - 57.9%
     - 45,049
     - release_1_1, capture_timing, capture_eco
   * - ``sarmon4``, first placement: lanes filled to half (``d726a90``)
     - detailed placement; spares failed (a row without decap)
     - -0.434
     - -29.376
     - -
     - -
     - -
     - 56.4%
     - 47,449
     - sarmon4_freeze, sarmon4_place
   * - ``sarmon4``, lanes at 70%, regions for global placement alone,
       277 um middle channel, global routing not timing-driven
       (``4fe0393``)
     - sealed, filled GDS; whole sign-off with four modes, all checks of
       the design passed (``record`` had no row yet)
     - +0.744
     - 0
     - +0.034
     - 0
     - 0 (router and kit deck)
     - 57.5%
     - 47,319
     - sarmon4_place, sarmon4_first_pass
   * - ``sarmon4`` with the macro request hold, middle channel without
       rows, global routing timing-driven (``0d726a7``, ``ffcd39c``)
     - sealed, filled GDS; whole sign-off with four modes, all checks of
       the design passed
     - +0.902
     - 0
     - +0.055
     - 0
     - 0 (router and kit deck)
     - 57.8%
     - 47,882
     - sarmon4_groute_corner, sarmon4_second_pass
   * - scan hold ECO on the release 1.1 database, nine spare multiplexers
       (``695d707``, working build)
     - sealed, filled GDS; whole sign-off with four modes, all checks of
       the design passed (``record`` had no row until its ``--record`` run)
     - +1.093
     - 0
     - +0.056
     - 0
     - 0 (router and kit deck)
     - 57.9%
     - 45,049
     - eco_scan_hold
   * - release 2.0, clean checkout (``418aadf``): release 1.1
     - ECO GDS byte for byte as before; whole sign-off with four modes
       passed, ``--release`` SIGNOFF PASS (31 checks)
     - +1.091
     - 0
     - +0.057
     - 0
     - 0 (router and kit deck)
     - 57.9%
     - 45,049
     - release_2_0
   * - release 2.0, clean checkout (``418aadf``): derivative
     - GDS byte for byte as in the second pass; whole sign-off with four
       modes passed, ``--release`` SIGNOFF PASS (30 checks)
     - +0.902
     - 0
     - +0.055
     - 0
     - 0 (router and kit deck)
     - 57.8%
     - 47,882
     - release_2_0
   * - release 2.1, clean checkout (``58ce71b``): scan hold ECO, the
       two-lane product's delivered layout
     - GDS as on the ECO's working build; whole sign-off with four modes
       passed, ``--release`` SIGNOFF PASS (31 checks)
     - +1.093
     - 0
     - +0.056
     - 0
     - 0 (router and kit deck, extra rules too)
     - 57.9%
     - 45,049
     - release_2_1
   * - release 2.1, clean checkout (``58ce71b``): derivative
     - GDS byte for byte as in release 2.0; whole sign-off with four modes
       passed, ``--release`` SIGNOFF PASS (30 checks)
     - +0.902
     - 0
     - +0.055
     - 0
     - 0 (router and kit deck)
     - 57.8%
     - 47,882
     - release_2_1
   * - low-power revision, first global routes (working build before
       ``896f55d``): release settings; more Metal2; channel rows taken out;
       routability-driven placement
     - global route (judgement)
     - -
     - -
     - -
     - 2; 1 and 7; 13; 10 edges over
     - -
     - 54.8% placed
     - 29,782 synthesized
     - sarmon_lp_first_pass
   * - low-power revision, placement trials: density 0.60, 20 um corner
       blockage; 40 um corner blockage; density 0.55; seeds 1, 2, 3 each
     - global route (judgement)
     - -
     - -
     - -
     - 10, 0 then 1, 4; 7, 0, 2; 7, 0, 9 edges over
     - -
     - -
     - -
     - sarmon_lp_first_pass
   * - low-power revision, first routed layout (working build before
       ``896f55d``): density 0.55, seed 2
     - sealed, filled GDS; whole sign-off failed on one pin over its
       capacitance limit; core power 33.75 mW
     - +0.818
     - 0
     - +0.069
     - 0
     - 0 (router and kit deck)
     - 56.3%
     - 37,603
     - sarmon_lp_power
   * - low-power revision, capacitance kept in hand (``896f55d``, working
       build)
     - sealed, filled GDS; whole sign-off passed (29 checks), core power
       33.69 mW; ``--record`` wrote the ``sarmon_lp`` rows; ``--release``
       SIGNOFF PASS (30 checks)
     - +0.827
     - 0
     - +0.054
     - 0
     - 0 (router and kit deck)
     - 56.3%
     - 37,603
     - sarmon_lp_power
   * - verdict queue mend, first global routes (working build before
       ``68b2a72``): flow settings as they were; channel rows taken out
     - global route (judgement)
     - -
     - -
     - -
     - two-lane 5, revision 12; 6, 5, derivative 2 after repair
     - -
     - -
     - 37,811 and 30,787 synthesized
     - verdict_mend
   * - verdict queue mend, placement and routing trials: wider channel,
       corner blockages, reserve region, routability, seeds, density,
       reserves, gcell-aligned macro edge (table in the record)
     - global route (judgement)
     - -
     - -
     - -
     - 0 to 244 edges over; 0 with the aligned edge, lower reserves and
       seed 2
     - -
     - -
     - -
     - verdict_mend
   * - two-lane product, mended RTL (``68b2a72``, working build)
     - sealed, filled GDS; whole sign-off failed on hold at the fast
       corner (-0.012 ns into ``u_desc``'s A_DIN[28])
     - -
     - -
     - -0.012
     - 0
     - 0 (router)
     - -
     - 37,811 synthesized
     - verdict_mend
   * - two-lane product, hold allowance at the macros (``c0ef6d4``,
       working build)
     - sealed, filled GDS; whole sign-off passed every check but coverage,
       where the testbench stopped on a null record (mended in
       ``5f5ce33``, coverage then passed); ``--record`` wrote the
       ``sarmon`` rows
     - +0.836
     - 0
     - +0.064
     - 0
     - 0 (router and kit deck)
     - 58.2%
     - 45,958
     - verdict_mend
   * - low-power revision, mended RTL (``c0ef6d4``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks), core power
       34.14 mW; ``--record`` wrote the ``sarmon_lp`` rows
     - +0.717
     - 0
     - +0.045
     - 0
     - 0 (router and kit deck)
     - 56.7%
     - 39,138
     - verdict_mend
   * - four-lane derivative, mended RTL (``c0ef6d4`` and the aligned edge,
       working build)
     - sealed, filled GDS; whole sign-off failed on slew: seven pins of the
       scan enable's branch to the memories' clock gates at up to 2.66 ns
       against 2.51 ns
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - 44,808 synthesized
     - verdict_mend
   * - four-lane derivative, capacitance and slew margins, aligned edge
       (``850f68f``, working build)
     - sealed, filled GDS; whole sign-off failed on slew alone (the same
       seven pins, up to 2.61 ns against 2.51 ns), listed in
       ``signoff/pending``; ``--record`` wrote the ``sarmon4`` rows
     - +0.557
     - 0
     - +0.088
     - 0
     - 0 (router and kit deck)
     - 58.2%
     - 52,668
     - verdict_mend
   * - two-lane product, electrical repair on the constant trees
       (``2240466``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks); a first whole
       run read the previous GDS and was stopped
     - +0.636
     - 0
     - +0.050
     - 0
     - 0 (router and kit deck)
     - 58.1%
     - 45,660
     - verdict_mend
   * - low-power revision, the same (``2240466``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks)
     - +0.520
     - 0
     - +0.055
     - 0
     - 0 (router and kit deck)
     - 56.8%
     - 39,128
     - verdict_mend
   * - four-lane derivative, the same (``2240466``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks); the floorplan
       check of the placed design failed (a scan enable net of 10 loads)
     - +0.248
     - 0
     - +0.087
     - 0
     - 0 (router and kit deck)
     - 58.2%
     - 52,685
     - verdict_mend
   * - two-lane product, electrical repair again after each timing repair
       (``bc18482``, working build)
     - sealed, filled GDS; whole sign-off failed slew on one net (2.518 ns
       against 2.507 ns) and was stopped
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - verdict_mend
   * - low-power revision, the same (``bc18482``, working build)
     - first global route, one Metal4 edge over; the flow stopped
     - -
     - -
     - -
     - 1
     - -
     - -
     - -
     - verdict_mend
   * - four-lane derivative, the same (``bc18482``, working build; the
       layout that ``a8c77d1`` builds)
     - sealed, filled GDS; whole sign-off passed (29 checks), ``--record``
       wrote the ``sarmon4`` rows; own checks 22 of 22; ``--release`` SIGNOFF PASS (30 checks,
       record 20 of 20)
     - +0.378
     - 0
     - +0.099
     - 0
     - 0 (router and kit deck)
     - 58.2%
     - 52,608
     - verdict_mend
   * - low-power revision, global route without timing priority
       (``29b2574``, working build; the layout that ``a8c77d1`` builds)
     - sealed, filled GDS; whole sign-off passed (29 checks), core power
       34.12 mW, ``--record`` wrote the ``sarmon_lp`` rows; own checks 22 of 23,
       then 23 with the view check of ``eb68bf3``; ``--release`` SIGNOFF
       PASS (30 checks, record 21 of 21)
     - +0.679
     - 0
     - +0.071
     - 0
     - 0 (router and kit deck)
     - 56.8%
     - 39,219
     - verdict_mend
   * - two-lane product, 11% capacitance and 20% slew margins
       (``a8c77d1``, working build)
     - sealed, filled GDS; whole sign-off passed (28 checks: the lock
       had no copy beside the build, and passed alone after),
       ``--record`` wrote the ``sarmon`` rows; own checks 23 of 23;
       ``--release`` SIGNOFF PASS (30 checks, record 20 of 20)
     - +0.449
     - 0
     - +0.078
     - 0
     - 0 (router and kit deck)
     - 58.1%
     - 45,692
     - verdict_mend
   * - window change, marks instead of zero writes (``eb3c93f``, working
       build)
     - two-lane: sealed, filled GDS; revision and derivative: global route,
       one edge over after the repairs at ``u_headroom``'s north-east
       corner; the flow stopped
     - -
     - -
     - -
     - 0; 1; 1
     - -
     - -
     - 38,143 and 30,982 synthesized
     - short_ticks
   * - window change, global route trials: reserves on Metal4 and Metal5,
       timing priority (table in the record)
     - global route (judgement)
     - -
     - -
     - -
     - 0 or 1 edge over; 0 with no reserve on Metal4 (derivative) and on
       Metal5 (revision)
     - -
     - -
     - -
     - short_ticks
   * - window change with those reserves (``eb3c93f``, working build)
     - sealed, filled GDS; sign-off's routing, timing, electrical and
       physical checks (19, no bench) passed on all three
     - -
     - -
     - -
     - 0
     - 0 (router and kit deck)
     - -
     - -
     - short_ticks
   * - review's fix, marks kept until the clear (``71c9e09``, working
       build)
     - two-lane: first global route, one edge over east of the same corner;
       the flow stopped. Revision and derivative routed
     - -
     - -
     - -
     - 1; 0; 0
     - -
     - -
     - -
     - short_ticks
   * - two-lane product, window change, no reserve on Metal4
       (``8909004`` layout, testbench of ``006c78a``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks), ``--record``
       wrote the ``sarmon`` rows; own checks 23 of 23; ``--release``
       SIGNOFF PASS (30 checks, record 20 of 20)
     - +0.739
     - 0
     - +0.074
     - 0
     - 0 (router and kit deck)
     - 58.2%
     - 46,081
     - short_ticks
   * - low-power revision, the same, none on Metal5 and a twentieth on
       Metal4 (``8909004`` layout, testbench of ``006c78a``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks), core power
       34.18 mW, ``--record`` wrote the ``sarmon_lp`` rows; own checks 23
       of 23; ``--release`` not finished
     - +0.548
     - 0
     - +0.062
     - 0
     - 0 (router and kit deck)
     - 56.9%
     - 39,367
     - short_ticks
   * - four-lane derivative, the same as the two-lane product
       (``8909004`` layout, testbench of ``006c78a``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks), ``--record``
       wrote the ``sarmon4`` rows; own checks 22 of 22; ``--release``
       SIGNOFF PASS (30 checks, record 20 of 20)
     - +0.726
     - 0
     - +0.074
     - 0
     - 0 (router and kit deck)
     - 58.1%
     - 52,140
     - short_ticks
   * - all three products, grid vias out of the bond pads and 1 um between
       ``u_desc`` and ``u_headroom`` (``3b8ca9e``, working build)
     - sealed, filled GDS; the revision's whole sign-off failed ``drc``
       (NW.b1, the gap between the macros), the runs were stopped
     - -
     - -
     - -
     - 0
     - 260 (sign-off, revision)
     - -
     - -
     - kit_cells_drc
   * - two-lane product, 2 um between ``u_desc`` and ``u_headroom``
       (``f5f3922``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks), ``--record``
       wrote the ``sarmon`` rows; own checks 24 of 25, ``drc-kit-cells`` fails (227 markers counted, listed)
     - +0.779
     - 0
     - +0.062
     - 0
     - 0 (router, kit deck, kit decks around the kit cells)
     - 58.3%
     - 46,861
     - kit_cells_drc
   * - low-power revision, the same (``f5f3922``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks) on the same GDS
       at ``50e4194``, ``--record`` wrote the ``sarmon_lp`` rows (a first
       run was ended by the machine running out of memory); own checks 22
       passed, ``drc-kit-cells-lp`` fails (226 markers counted, listed), the
       two view checks not run
     - +0.127
     - 0
     - +0.080
     - 0
     - 0 (router, kit deck)
     - 56.8%
     - 39,284
     - kit_cells_drc
   * - four-lane derivative, the same (``f5f3922``, working build)
     - sealed, filled GDS; whole sign-off passed (29 checks), ``--record``
       wrote the ``sarmon4`` rows; own checks 23 of 24, ``drc-kit-cells-sarmon4`` fails (146 markers counted, listed)
     - +0.193
     - 0
     - +0.070
     - 0
     - 0 (router, kit deck, kit decks around the kit cells)
     - 58.1%
     - 52,067
     - kit_cells_drc
   * - two-lane product, clean checkout of ``943cf70`` (layout of
       ``f5f3922``, the same GDS), kit cells check in every orientation
     - sealed, filled GDS; ``make signoff`` passed (29 checks, own checks
       all passed, ``drc-kit-cells`` counts no marker); ``--release``
       SIGNOFF PASS (30 checks); kit's extra rules over the whole die clean
     - +0.779
     - 0
     - +0.062
     - 0
     - 0 (router, kit deck with extra rules, kit decks around the kit cells)
     - 58.3%
     - 46,861
     - kit_cells_drc
   * - low-power revision, the same
     - the same
     - +0.127
     - 0
     - +0.080
     - 0
     - 0 (router, kit deck with extra rules, kit decks around the kit cells)
     - 56.8%
     - 39,284
     - kit_cells_drc
   * - four-lane derivative, the same
     - the same
     - +0.193
     - 0
     - +0.070
     - 0
     - 0 (router, kit deck with extra rules, kit decks around the kit cells)
     - 58.1%
     - 52,067
     - kit_cells_drc

Synthesis of ``48fa415`` gave 36,289 cells, 6,320 of them registers. The
placed netlist of that run was proved equal to the RTL with scan and test
mode held low.

``runs/placed.png`` and ``runs/routed.png`` are made by ``make
runs/placed.png`` and ``make runs/routed.png``, which shrink the pictures of
the placed DEF and of the delivered one. ``runs/signoff.csv`` holds the figures of the
whole sign-off runs of clean checkouts of ``1d0335e`` (release 1.0, rows
``sarmon``, three modes) and ``240b6c9`` (release 1.1, rows ``sarmon_eco``),
written by their ``--record``. The clean-checkout run of ``ee1264d``
rewrote the ``sarmon_eco`` rows with the same figures but the power
(100.11 mW against 100.10 mW, after the testbench became one source for two
lane counts) and added the ``sarmon4`` rows of the derivative's first
pass. A ``--record`` run of the derivative's second pass, on the working
build of ``3606d35``, wrote the ``sarmon4`` rows anew. The clean-checkout
run of release 2.0 (``418aadf``) wrote the ``sarmon_eco`` and ``sarmon4``
rows with the same figures, and a ``--record`` run of the scan hold ECO on a
working build added the ``sarmon_eco_scan`` rows. The clean-checkout run of
release 2.1 (``58ce71b``) wrote the ``sarmon_eco_scan`` and ``sarmon4`` rows
with the same figures; the ``sarmon_eco`` rows stay those of release 2.0's
run, since ``make signoff`` no longer runs release 1.1's configuration
(``make signoff-eco`` did). A ``--record`` run of the low-power revision on
the working build of ``896f55d`` added the ``sarmon_lp`` rows. On the
working build of ``c0ef6d4``, with the mended verdict queue, ``--record``
runs wrote the ``sarmon`` rows (now the two-lane layout built from
``rtl/``) and the ``sarmon_lp`` rows anew, and one on ``850f68f`` the
``sarmon4`` rows. After the flow's electrical repair reached the constant
trees, ``--record`` runs wrote the ``sarmon4`` rows on the working build of
``bc18482``, the ``sarmon_lp`` rows on that of ``29b2574`` and the
``sarmon`` rows on that of ``a8c77d1``. After the window change,
``--record`` runs on the working build of ``006c78a`` wrote the ``sarmon``,
``sarmon_lp`` and ``sarmon4`` rows anew. With the layouts of ``f5f3922``, ``--record``
runs on its working build wrote the ``sarmon`` and ``sarmon4`` rows; the ``sarmon_lp`` rows stay those of ``006c78a``. The ``sarmon_eco`` and
``sarmon_eco_scan`` rows stay those of releases 2.0 and 2.1, whose
configurations run at ``99373ae``.
