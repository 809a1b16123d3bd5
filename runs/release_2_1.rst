Release 2.1
===========

Release 2.1 is commit ``58ce71b``, at which both products sign off with the
scan hold ECO as the two-lane product's delivered layout
(``signoff/sarmon_eco_scan.toml``) and the four-lane derivative unchanged
(``signoff/sarmon4.toml``). No RTL in ``rtl/`` or in the derivative changed,
and the locked limits are those of release 2.0.

What changed
------------

Release 1.1's macros take writes while the scan chains shift, so the first
load after the memory self-test stores words with unknown bits, and a later
capture can read them: the directed first-load run (seed 1) captures 23
unknown bits of ``u_desc`` on its netlist. The scan hold ECO
(``runs/eco_scan_hold.rst``) wires nine spare multiplexers on release 1.1's
routed database to hold the macros' request pins low while ``scan_en`` is
high, as ``eco/macro_shift_hold.patch`` gives in the RTL. That patch stood
in ``sarmon4/`` and now stands with the ECOs' patches in ``eco/``; the
derivative applies the same file in the same order, its patched RTL is
identical file for file, and its GDS rebuilt with the same MD5.

``make signoff`` now signs off the scan hold ECO's layout and then the
derivative. The delivered layout's own checks are those of release 1.1 plus
the floorplan check's bad input, the first-load run with the capture mode's
slow and fast delays, the first-load run on release 1.1's netlist as its
bad input (it must capture unknown bits) and the ECO's own bad input (every
gate at its pin, which its slew check must stop). Release 1.1's layout
still rebuilds as the ECO's starting database; ``make signoff-eco`` runs its
sign-off and its checks, whose first-load run fails as listed in
``signoff/pending``.

The capture bench gained ``+macro_writes``, and ``make capture-macro-writes``
counts each macro's writes during the first load on the three netlists
(``runs/sarmon4_capture_memory.rst``). On the working build of ``58ce71b``,
all eight macros took 205 enabled writes (101 with unknown data under the
bit mask) in release 1.1's first load with the capture run's seed and left
12 words with unknown bits; release 2.1 and the derivative took none, with
either seed.

The run
-------

A clean clone of ``58ce71b``, with its build folder an empty directory
under ``/var/cache``, the locked limits beside it and an empty ``HOME``, ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in 159 minutes (9,520 s,
exit 0). It built release 1.0, the capture ECO, the scan hold ECO and the
derivative from synthesis, ran the whole sign-off run of each product and
then each one's own checks::

   SIGNOFF PASS sarmon_eco_scan: 30 passed; not applicable: rebuilt, levels, faults, record
   sim-capture-first-load-bad: the run failed release 1.1's netlist on unknown captured bits, as it must
   eco-scan-bad: the slew check stopped the ECO with every gate at its pin, as it must
   signoff: release, 25 passed, 0 failed
   SIGNOFF PASS sarmon4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sarmon4, 23 passed, 0 failed
   signoff: GDS MD5 8981f67c86a02a44b17fd3225f5913b9  build/flow/final.gds
   signoff: GDS MD5 63888e2192039ea1771179617ea3cfa5  build/eco/final.gds
   signoff: GDS MD5 ce8731c24d7f660c0e80a24d4ce2d229  build/eco_scan/final.gds
   signoff: GDS MD5 52f5c08e067af40f78c0d479f4a8c9a8  build/sarmon4/flow/final.gds

The clone's work tree stayed clean, so the rows that ``--record`` wrote for
``sarmon_eco_scan`` and ``sarmon4`` equal the committed ones. The GDS of
release 1.0, release 1.1 and the derivative are those of release 2.0, and
the scan hold ECO's equals its working build's.

The two-lane product's 25 own checks are the floorplan check and its bad
placement, the physical check and its bad layout, scan shift, March C-,
the four-state reset check and scan capture, each with its bad input, the
directed first-load run, the runs with the slow and fast delays (scan
shift, March C-, scan capture and the first-load run, and the bad inputs of
the first three), the first-load run's bad input (release 1.1's netlist,
which captures 23 unknown bits), the ECO's slew bad input, and the hand-off
views with their check and its bad input. The first-load run with delays
compared 25,280 bits at each corner, with no timing-check violation. The
derivative's 23 are those of release 2.0 and its first-load run with
delays.

Release 1.1's own sign-off configuration was not run in this run; its rows
in ``runs/signoff.csv`` are those of release 2.0's run, and its layout
rebuilt with its MD5.

Release runs
------------

``signoff run signoff/sarmon_eco_scan.toml --release`` and ``signoff run
signoff/sarmon4.toml --release`` then ran on the same build, each into a
folder of its own, against the rows that the first run had written::

   signoff run signoff/sarmon_eco_scan.toml --release (1,458 s)
   PASS  lvs          28 of 28 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarmon_eco_scan: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/sarmon4.toml --release (1,534 s)
   PASS  lvs          27 of 27 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1525 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarmon4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first ran while the clean run's own checks of the two-lane product ran,
the second beside its whole run of the derivative.

A plain run without ``--record`` on the working build of ``58ce71b``
(24 minutes) compared with the committed rows and passed::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarmon_eco_scan: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules
-------------------------

``make drc-extra`` ran the kit's extra rules on the delivered GDS of the
working build of ``58ce71b`` (MD5 ``ce8731c24d7f660c0e80a24d4ce2d229``, the
same bytes as the clean run's) in 8,514 s, clean with all six deck parts
finished::

   PASS  drc          3 of 3 items passed, 8514 s
           note: not counted: 965 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   ran 863 KLayout rules, density

The markers lie inside the kit's pad cells, which sign-off reads as black
boxes. The derivative's GDS is byte for byte the one on which ``make
drc-extra-sarmon4`` ran clean (``runs/sarmon4_second_pass.rst``, 7,603 s);
it was not run again.

Hand-off views
--------------

``make signoff`` wrote both products' views (``make handoff`` into
``build/handoff`` from ``build/eco_scan``, ``make handoff-sarmon4`` into
``build/sarmon4/handoff``): GDS, netlist and its variant with supply pins,
LEF, SPEF and Liberty at the slow, typical and fast corners, the SDC of the
four modes and the pad list. The two-lane product's pad list equals
``doc/pads.rst`` (``pads: doc/pads.rst matches the final layout``). The
timing model checks of the two-lane product::

   check_views: PASS, 69 port figures agree, 5 printed and not compared     (slow, typical and fast)
   check_views: FAIL, 68 of 69 port figures differ by more than 0.010 ns or are missing     (bad input: fast model, slow corner)

The derivative's pad list equals ``doc/pads.rst`` but for its bond pad
centres (19 um along each side, the east and north pads 38 um further
out), and its model checks passed at all three corners (``69 port figures
agree, 6 printed and not compared``); its bad input failed (69 of 69).

CI
--

``.ci/run`` ran on a clean clone of ``58ce71b`` with an empty ``HOME`` and
an empty build folder, beside the release run, and passed its 11 steps in
976 s (16 minutes). It passed again on ``a9c696c``, which adds this record
and the README's picture of the delivered layout, in 889 s (15 minutes).

Figures
-------

Figures of the whole sign-off runs of the release 2.1 run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-lane, release 2.1 (``sarmon_eco_scan``)
     - Derivative (``sarmon4``)
   * - Setup slack, slow corner; hold slack
     - +1.093 ns; +0.056 ns (release 1.1: +1.091, +0.057)
     - +0.902 ns; +0.055 ns
   * - Capture setup; shift setup
     - +1.511 ns; +2.572 ns
     - as in release 2.0
   * - Power at the peak workload, typical corner
     - 100.13 mW
     - 115.35 mW
   * - Static IR drop, VDD and VSS
     - 0.39%, 0.55%
     - 0.48%, 0.67%
   * - Die
     - 6,507,601 um2 (goal 6,510,000)
     - 6,702,921 um2 (goal 6,705,000)
   * - Synthesized cells (sign-off count)
     - 36,590
     - 42,861
   * - Logic cells in the layout; spares; decap
     - 45,049; 550 (ten used by the two ECOs), farthest point 263.7 um;
       11.36%
     - 51,450; 560, farthest point 290.2 um; 11.07%
   * - ECO: cells added; nets rerouted
     - 0; 35 (goal at most 70)
     - -
   * - Worst tick; latency
     - 1,068; 2,050 cycles
     - 927; 2,050 cycles
   * - Coverage, lines and branches; mutants
     - 99.885%, 99.763%; 29 of 30, 17 of 20
     - 99.88%, 99.64%; 29 of 30, 17 of 20
   * - Equivalence to the RTL, points on random cycles
     - 173 of 20,939
     - as in release 2.0
   * - Own checks
     - 25 of 25
     - 23 of 23

The mutants that survive on the two-lane product's RTL are 27, 99, 103 and
109: mutant 99 is the one numbered 97 on ``rtl/`` (``A_BIST_REN`` of
``u_bins`` held at 1), renumbered because the scan hold patch adds lines
ahead of it, and the reasoning of ``runs/bench_closure.rst`` holds for it.

Not checked or left open: the open items listed in the README.

Release history
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Two-lane layout
     - Record
   * - 1.0
     - ``1d0335e``
     - routed from synthesis of ``rtl/``, three timing modes
     - ``runs/release.rst``
   * - 1.1
     - ``240b6c9``
     - the capture ECO: one spare multiplexer holds the macros' self-test
       enables low in test mode; scan capture is the fourth mode. Its macros
       take writes while the chains shift (the first-load fault), and its
       parts need the read-register mask of the integration notes
     - ``runs/release_1_1.rst``, ``runs/capture_eco.rst``
   * - 2.0
     - ``418aadf``
     - release 1.1's layout, and the four-lane derivative's first release
     - ``runs/release_2_0.rst``
   * - 2.1
     - ``58ce71b``
     - the scan hold ECO on release 1.1's layout, which fixes the first-load
       fault; the derivative as in 2.0
     - this record

The RTL was frozen at ``48fa415``, and the core outline of 1,871.0 um by
1,871.1 um (die 2,551 um) gave 53% utilization of its synthesized cells and
the macros. Three RTL changes followed the freeze, each recorded: two
branches that no input reaches were removed, the SPI port ignores, in test
mode too, a frame begun while ``rst_n`` was low, and a memory window access
that was taken keeps the memories until it is issued. The plan's estimate
of 32,000 cells was corrected to the synthesized figures in the
specification (Units); the estimate was corrected, not the design. The two
ECOs' RTL changes stand as patches in ``eco/`` on top of the frozen RTL.

The derivative's RTL is a patched copy of ``rtl/`` frozen at ``d726a90``.
Its first pass (``runs/sarmon4_first_pass.rst``) found the macro writes
during the shift (``runs/sarmon4_capture_memory.rst``) and the self-test
SDF's checks across the SPI clock (``runs/netlist_bist_crossing.rst``), and
its second pass (``runs/sarmon4_second_pass.rst``) rebuilt it with the
request hold, no rows in the middle channel beside ``u_desc`` and
``u_headroom``, and timing-driven global routing
(``runs/sarmon4_groute_corner.rst``).
