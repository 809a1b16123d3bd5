Release 2.0
===========

Release 2.0 is commit ``418aadf``, at which both products sign off: release
1.1 (``sarmon``, two lanes; delivered layout the capture ECO,
``signoff/sarmon_eco.toml``) and the four-lane derivative (``sarmon4``,
``signoff/sarmon4.toml``). Since the derivative's second pass
(``runs/sarmon4_second_pass.rst``) it changes the check of the timing
models alone (below); no RTL, constraint or layout stage changed.

The run
-------

A clean clone of ``418aadf``, with its build folder an empty directory under
``/var/cache`` and an empty ``HOME``, ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` in 119 minutes (7,129 s) and then
``make gds`` (5 minutes). It built both products from synthesis, ran
the whole sign-off run of each and then each one's own checks::

   SIGNOFF PASS sarmon_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: release, sim-capture-first-load FAILED
   signoff: release, 20 passed, 1 failed
   SIGNOFF PASS sarmon4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sarmon4, 22 passed, 0 failed

``record`` is not applicable in a ``--record`` run; the rows it wrote for
``sarmon_eco`` and ``sarmon4`` left ``runs/signoff.csv`` unchanged (the clone's
work tree stayed clean). The release's one failed step is the listed miss of
release 1.1, the directed first-load capture run, which captures 23 unknown
bits of ``u_desc`` (``runs/sarmon4_capture_memory.rst``); it stands in
``signoff/pending``, and the scan hold ECO that fixes it is recorded in
``runs/eco_scan_hold.rst``. ``make signoff`` exits non-zero because of it.

The GDS files' MD5s, after ``make gds``::

   8981f67c86a02a44b17fd3225f5913b9  build/flow/final.gds            (release 1.0, as before)
   63888e2192039ea1771179617ea3cfa5  build/eco/final.gds             (release 1.1, as before)
   52f5c08e067af40f78c0d479f4a8c9a8  build/sarmon4/flow/final.gds    (derivative, as in the second pass)

Release runs
------------

``signoff run signoff/sarmon_eco.toml --release`` and ``signoff run
signoff/sarmon4.toml --release`` then ran on the same build, each into a
folder of its own, with the record rows that the first run had written::

   signoff run signoff/sarmon_eco.toml --release (25 minutes)
   PASS  drc          3 of 3 items passed, 1505 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarmon_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/sarmon4.toml --release (28 minutes)
   SIGNOFF PASS sarmon4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules
-------------------------

The GDS files are byte for byte those on which the kit's extra rules ran in
full: ``make drc-extra`` on the release 1.1 GDS (``runs/release_1_1.rst``,
8,043 s) and ``make drc-extra-sarmon4`` on the derivative's
(``runs/sarmon4_second_pass.rst``, 7,603 s), each clean with all six deck
parts finished (863 rules); they were not run again. Both wrote markers of
the recommended rules ``Pad.gR`` and ``Pad.kR`` on the kit's bond pad cells,
which sign-off reads as black boxes and does not count.

Hand-off views and their timing models
--------------------------------------

``make signoff`` wrote both products' views (``make handoff`` into
``build/handoff``, ``make handoff-sarmon4`` into ``build/sarmon4/handoff``):
GDS, netlist and its variant with supply pins, LEF, SPEF and Liberty at the
slow, typical and fast corners, the SDC of the four modes and the pad list.
The release's pad list equals ``doc/pads.rst``; the derivative's equals it
but for the bond pad centres, which move with the wider die. The timing
model checks passed at every corner::

   build/handoff/check_views_slow.log: check_views: PASS, 69 port figures agree, 5 printed and not compared
   build/handoff/check_views_typ.log: check_views: PASS, 69 port figures agree, 5 printed and not compared
   build/handoff/check_views_fast.log: check_views: PASS, 69 port figures agree, 5 printed and not compared
   build/sarmon4/handoff/check_views_slow.log: check_views: PASS, 69 port figures agree, 6 printed and not compared
   build/sarmon4/handoff/check_views_typ.log: check_views: PASS, 69 port figures agree, 6 printed and not compared
   build/sarmon4/handoff/check_views_fast.log: check_views: PASS, 69 port figures agree, 6 printed and not compared

and each product's fast model against its slow corner failed, as it must
(68 and 69 of 69 figures differ).

The check of the models changed in this release. It took, for each port,
the first path group that the timer returned from the model as the port's
figure. On the derivative the first group of ``link_data[11]`` was
``spi_clk``, where the scan input of chain 11 enters an SPI-port register,
and the check compared that figure (3.945 ns at the slow corner) with
sign-off's worst path from the pad (2.905 ns, into the same register), and
failed. It now reads every path of a port in the model, keeps the worst of
each capturing clock, and compares it with sign-off's worst of the same
clock, the clock of each sign-off endpoint taken from the run's clock sink
table. Max figures under a bound that ignores clock latency (on ``rst_n``,
``spi_cs_n``, and from a pad of one clock into registers of the other
across ``clk`` and ``spi_clk``) are printed and not compared, since the
model's arcs relative to its clock pins always hold the internal clock
latency; a port path whose endpoint has no clock fails the check, but for a
bound from an asynchronous input to an unclocked pin (the reset bypass). On
the derivative, at the slow corner::

   check_views: not compared link_data[11]>spi_clk  max  model   3.9448 ns  sign-off   2.9046 ns (bound without clock latency)
   check_views: ok   link_data[11]>clk      max  model   3.8695 ns  sign-off   3.8681 ns  difference  0.0014 ns

The release's figures are those of its first clean run; the east link
reads 0.019 to 0.140 ns lower in its model, the derivative's 0.023 to
0.151 ns, and every other compared figure agrees within 7 ps.

CI
--

``.ci/run`` ran on a clean clone of ``e241700`` (release 2.0 with the
scan hold ECO's scripts and this record's tools rows) with an empty
``HOME`` and an empty build folder, and passed its 11 steps in 951 s
(16 minutes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``sarmon_eco``)
     - Derivative (``sarmon4``)
   * - Modes signed off
     - ``func``, ``shift``, ``bist``, ``capture``
     - ``func``, ``shift``, ``bist``, ``capture``
   * - Setup slack, slow corner; hold slack
     - +1.091 ns; +0.057 ns
     - +0.902 ns; +0.055 ns
   * - Power at the peak workload, typical corner
     - 100.11 mW
     - 115.35 mW
   * - Static IR drop, VDD and VSS
     - 0.39%, 0.55%
     - 0.48%, 0.67%
   * - Die
     - 6,507,601 um2 (goal 6,510,000)
     - 6,702,921 um2 (goal 6,705,000)
   * - Synthesized cells (sign-off count)
     - 36,264
     - 42,861
   * - Logic cells in the layout; spares; decap
     - 45,049; 559 (one used), farthest point 263.7 um; 11.36%
     - 51,450; 560, farthest point 290.2 um; 11.07%
   * - Worst tick; latency
     - 1,068; 2,050 cycles
     - 927; 2,050 cycles
   * - Own checks
     - 20 of 21 (first-load capture run fails, listed)
     - 22 of 22
