Verdict queue mend and the three layouts built again
====================================================

Two faults of the verdict queue, both after early frame markers on the link,
were mended in ``rtl/verdict.sv``, ``rtl/window.sv`` and
``rtl/scheduler.sv``. The change reaches every product, so the two-lane
product, the low-power revision and the four-lane derivative were built
again from synthesis and signed off. The two-lane product is now built from
``rtl/`` itself, which holds the capture ECO's and the scan hold ECO's RTL
changes, so the metal-only ECOs on the release 1.0 database left the build
(they run at ``99373ae``).

Bins of blanked ticks
---------------------

The bin of the tick before a scored tick was zeroed only if that tick's
blanking decision was known when the new tick opened. A tick 16 or more
words short is decided after the next tick opens, so its bin stayed in the
window for up to 16 ticks, and a tick that followed an unscored tick zeroed
the unscored tick's bin and never the one before. With ``LIMIT`` at
600,000 and an opening frame cut after 8 words, a later tick whose true
window was 580,831 was blanked.

The verdict now marks the bin of every blanked tick as its first word
reaches the blanking stage, unless a later tick of the same bin has opened
(a two-bit count per bin of ticks between opening and the blanking stage
tells). The window takes the marks when the tick job starts its last node
and zeroes all of them in that pass. For each pass it plans the entries of
``u_bins`` that a point reads and writes: either the old and zeroed bins are
taken off the stored window sum, or the bins that stay are added up,
whichever reads fewer entries. Where a point then needs more cycles of
``u_bins`` than its rows take, the scheduler leaves a gap after each point.

.. list-table::
   :header-rows: 1

   * - Bins to zero in one pass
     - Entries read and written per point
     - Gap at four lanes (6-cycle points)
     - Gap at two lanes (12-cycle points)
   * - none or the previous tick's (normal traffic)
     - 2 to 4
     - 0
     - 0
   * - the previous two (a tick that opened during a job)
     - 4 to 6
     - 0
     - 0
   * - all 15 others (a run of 15 or more unscored ticks)
     - 9
     - 3
     - 0

The pass plan was printed in a trial run with a run of 24 ticks of 95
cycles: the first scored pass after the run zeroed the 15 other bins with
one read and eight writes a point, and no record came late.

A lost verdict
--------------

The register block that holds ``pending_bound`` set it for a new
``tick_request`` and then cleared it when the head of the queue, still
named by ``pending_entry``, left at the blanking stage in the same cycle.
A tick that opened in the cycle in which the previous tick's first word
reached the blanking stage (after any tick exactly 16 words short) therefore
ran its job unbound, never settled and was blanked with ``ALARM.late``. A
new request now wins over that clear, and a job that starts in the cycle in
which its entry leaves is not bound. The other clears were checked for a
new tick, a settle and a decision in the same cycle: a verdict that settles
in the cycle its first word arrives is no longer taken as late, and a tick
that opens with the queue full as the head leaves is still not entered, as
the specification gives.

Tests
-----

The testbench gained the cases from the specification (bench, ``link_errors``
run, after a reset): opening frames cut after 1, 2, 6, 14 and 15 words, a
frame of a blanked tick cut after 1, 5, 15 and 16 words, a tick that opens
95 cycles into the previous one, a run of 20 unscored ticks, and a 16-word
opening frame. Each reads ``u_bins`` and ``u_sums`` of point 0 back through
the memory window with the engine stopped, checks that every blanked tick's
bin reads zero and that the window sum is the sum of the bins, and compares
both with the model, which zeroes bins by the same rule. The bench allows
twelve runs, so the cases run inside ``link_errors``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``link_errors``, two lanes
     - four lanes
   * - before the mend (``f75642b``)
     - BENCH FAIL, 76 bench errors (bins of blanked ticks nonzero, no tick
       pulse and ``ALARM.late`` after the 16-word frame)
     - fails the same way (cases alone, ``verdict_queue``)
   * - after the mend
     - BENCH PASS, 6.6 s of CPU
     - BENCH PASS, 5.0 s of CPU

The whole bench passes at both lane counts with the worst tick and latency
unchanged: 1,068 and 2,050 cycles at two lanes, 927 and 2,050 at four.

Layouts
-------

Unit synthesis gives the window 773 more cells, the verdict 279 and the
scheduler 40, most of them in the north band next to the middle row's
channel. With the flow's settings as they were, the first global route of
the two-lane layout left 5 gcell edges over capacity and the revision's 12,
all at the channel's corners beside ``u_desc`` and ``u_headroom`` and in the
band above ``u_headroom``'s east end, where the memories' read buses
gather. The congestion map showed the channel full across its width.

.. list-table::
   :header-rows: 1

   * - Trial (global route, edges over: two-lane; revision; derivative)
     - Result
   * - rows taken out of the channel
     - 6; 5; 2 after repair
   * - channel of 261 um (``u_delay`` 21.5 um east); 270 um (middle row
       also 15 um west)
     - 10; 5; -. 4; -; -
   * - corner blockages reaching 20 um under the macros
     - 11; 5; 1
   * - reserve of a tenth on Metal2 and Metal3 in the channel
     - 124; 143; 62
   * - routability-driven placement
     - 8; 14; 0
   * - placement seeds 2, 3, 4 (two-lane); 1, 3, 4 (revision)
     - 8, 21, 8; 1, 1, 0 then 1
   * - density 0.55, seeds 1 and 2 (two-lane); 0.50 (revision)
     - 6 and 4; 244
   * - reserves of 0.2 on Metal2, 0.25 on Metal3, 0.05 on Metal5
     - 2; 2; -
   * - east edge of ``u_desc`` and ``u_headroom`` on a gcell boundary
     - 19; 6; -
   * - both, with 0.2 on Metal3
     - 1; 0; 0 (unaligned, seed 1)
   * - both, two-lane seed 2
     - 0; -; -

With the macro edge in the middle of a gcell, the channel's first column
lost about half its Metal2 to the macro, and every trial overflowed there.
On a gcell boundary the vertical overflow went, and what was left was the
horizontal band above ``u_headroom``, which the lower reserves on Metal3
and Metal5 (which no cell pin uses) cleared on seed 2. The settings carry
each reason (``flow/settings.tcl``, ``sarmon4/settings.tcl``). The
derivative keeps its floorplan and seed 1.

Hold into the macros
--------------------

The two-lane layout's first whole run missed hold at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.012013 ns (at least 0),
    u_core/u_link_rx/desc_amp[156]$_DFF_P_/Q to u_core/u_desc/u_macro/A_DIN[28]

The flow's extraction read +0.087 ns there. Sign-off adds 5% OCV and reads
the fast corner's wires with 0.88 times the capacitance, and on this path,
whose macro clock pin comes 0.24 ns after the launching flop's and whose
hold time is 0.39 ns, that came to 0.1 ns. All 14 endpoints under +0.05 ns
were macro inputs. Repair on the routed design with a margin of 0.11 or
0.12 ns, or with more hold uncertainty on the whole clock, put in 494 to
1,108 buffers, mostly on scan and flop paths, and each round was undone when
legalization could not close a gap beside ``u_pred``. The macros' clock
pins now carry 0.1 ns more hold uncertainty in every stage
(``flow/scenes.tcl``), so that the repairs at the clock tree and the global
route pad those paths before detailed routing. Hold then read +0.064 ns at
sign-off.

The derivative's first whole run failed on slew instead: seven pins of the
scan enable's branch to the memories' clock gates came to 2.66 ns against
2.51 ns. Its repairs were then given 11% of each capacitance limit and a
tenth of each slew limit in hand, and its middle row's east edge was put on
a gcell boundary too; the slew stayed, for the reason given in Electrical
rules on constant trees below.

First sign-off
--------------

Whole runs with ``--record`` on the working build of ``c0ef6d4`` (the
derivative with ``850f68f``'s settings, after the slew margin below):

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-lane product
     - Low-power revision
     - Four-lane derivative
   * - Verdict
     - every check but coverage (testbench stop, mended in ``5f5ce33``;
       coverage then passed)
     - SIGNOFF PASS, 29 checks
     - every check but electrical: seven pins over slew, up to 2.61 ns against 2.51 ns
   * - Setup, slow corner; hold
     - +0.836 ns; +0.064 ns
     - +0.717 ns; +0.045 ns
     - +0.557 ns; +0.088 ns
   * - Power; core power; IR drop (worse rail)
     - 100.44 mW; 51.05 mW; 0.55%
     - 83.52 mW; 34.14 mW (goal 40.0); 0.40%
     - 115.36 mW; 0.67%
   * - Cells synthesized; placed; utilization
     - 37,775; 45,958; 58.2%
     - 30,757; 39,138; 56.7%
     - 44,772; 52,668; 58.2%
   * - Coverage, lines and branches; mutants
     - 99.78%, 99.22%; 29 of 30, 16 of 20
     - 99.78%, 99.23%; 29 of 30, 16 of 20
     - 99.89%, 99.55%; 29 of 30, 17 of 20

Against release 2.1's layout the two-lane product's setup slack fell from
+1.093 to +0.836 ns and its power rose from 100.13 to 100.44 mW, with 1,185
more synthesized cells. The mutants runs of the two-lane and revision
whole runs used the testbench before ``0bc3e68``, so the new survivor (the
pulse job's bin read request held low) stayed; the case added then kills it,
in the release runs and in the derivative's whole run, which leave the four
older survivors.

Own checks, each product's list in the Makefile: the two-lane product 23 of
23, the revision 23 of 23, the derivative 22 of 22.

The derivative's second whole run, on ``850f68f`` with those margins,
still found the same seven pins, at up to 2.61 ns, and was listed in
``signoff/pending`` as ``sarmon4:electrical``.

Release runs on the working build of ``5f5ce33`` (the same layouts), which
the layouts of the final sign-off below replace:

.. list-table::
   :header-rows: 1

   * - Product
     - ``--release``
   * - two-lane product
     - SIGNOFF PASS, 30 checks, record 20 of 20; mutants 29 of 30 and 17 of
       20 (the four older survivors)
   * - low-power revision
     - SIGNOFF PASS, 30 checks, record 21 of 21, core power 34.14 mW
   * - four-lane derivative
     - not run (slew above)

Review
------

The change was read against the specification by someone who had no part
in it, with simulations of its own. A unit bench of the window unit ran 11
fixed and 300 random pass plans (all 15 other bins, alternating bins, the
next bin and the partner voided) at two and four lanes with score
latencies of 3 to 20 cycles, and checked every bin, window sum and carried
sum: no error and no assertion. On the chip, opening frames cut after 17
to 19 words and frames of a blanked tick cut alike put the next tick's
opening 0 to 2 cycles after the decision, and 20 ticks of 64 cycles ran at
both lane counts: every bin read right and no verdict came late. It found
no fault in the RTL, and left these:

- The model opens a tick whose opening frame is cut one cycle early (the
  RTL opens it on the cycle after the cut, as after slot 15). After 32
  ticks of one-word frames the model takes the tick that opens as the head
  leaves for unentered, and the bench fails on it. Bench only, and open.
- If a tick opens while the previous job drains, in the very cycle in
  which that tick's verdict settles as not crossing and its first word
  arrives, the tick is sent though the interface makes it crossing. It
  needs a tick job of about 2,030 cycles, which only an alternating plan of
  bins to zero gives, and link traffic was not found to make one. Its
  points were all scored, so this breaks a stated rule, not safety. Open.
- The specification said a later tick of the same bin that opened "by" the
  decision owns the bin; the RTL gives it to a tick that opened before it,
  and the sentence now says so. The longest tick job after a run of
  unscored ticks (1,304 cycles at four lanes) is now in the specification.

Electrical rules on constant trees
----------------------------------

Every mode of the flow holds ``scan_en`` and ``test_mode`` by case
analysis, and OpenSTA gives a constant net no slew, so ``repair_design``
and the flow's electrical reports never judged those two trees. Sign-off
judges every net in every mode. With the case analysis lifted, the
derivative's routed layout showed the fault at once::

    rebuffer1244/Y   (sg13g2_inv_1) 0.41 pF (limit 0.30), 2.55 ns (limit 2.51)
    u_core/u_coef_b/u_read_gate/u_cell/SCE                 2.60 ns
    (sign-off's slow-corner parasitics; 1.5 mm of the scan enable's branch
    from (1177, 1703) to the clock gates of u_coef_b, u_desc, u_headroom
    and u_link_rx)

The margins of the later repairs could not reach it, since those repairs
never saw the net. ``flow/electrical.tcl`` now lifts each mode's case
analysis on ports around every ``repair_design`` (placement, clock tree,
global route) and every electrical report, and sets it again from the
mode's SDC (``2240466``). The placement repair of the two-lane product then
found 4 slew and 14 fanout misses on those trees.

A first set of whole runs on ``2240466`` was started while the GDS step was
still writing: they read the previous GDS, failed LVS on it (435,457
database shapes missing), and were stopped. The second set passed on all
three layouts (SIGNOFF PASS, 29 checks each): setup +0.636, +0.520 and
+0.248 ns and hold +0.050, +0.055 and +0.087 ns for the two-lane product,
the revision and the derivative. The derivative's own checks then failed
its floorplan check on the placed design::

    check_floorplan: scan enable tree: FAIL, reaches 6728 scan enable pins,
    at most 10 loads a net (8 allowed)

The placement's timing repair, which follows the electrical repair, had
taken out 823 buffers, among them buffers of the scan enable's tree, which
it does not time. The electrical repair now runs again after each timing
repair, at placement, the clock tree and the global route (``bc18482``).
All three layouts changed again, and two new faults came up:

- The revision's first global route left one Metal4 edge over capacity (19
  tracks on 18) in the gcell east of ``u_headroom``'s north-east corner,
  and the flow stopped. On the same placement, a route without timing
  priority left none, with 0.827 ns of setup slack at global route; a
  reserve of 0 on Metal4 also left none, with 0.609 ns. The revision takes
  the first (``29b2574``).
- The two-lane layout's whole run failed slew on one net::

      fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer6981/A
      2.518 ns (at most 2.507), _34843_/Y 2.515 ns (at most 2.507)

  The nand3_1 ``_34843_`` drives 540 um to the hold delay cell ahead of
  ``u_desc``'s ``A_DIN[52]``. The flow's extraction read 0.160 pF and
  2.17 ns there, sign-off 0.185 pF and 2.52 ns. The two-lane product's
  repairs kept no margin; they now keep 11% of each capacitance limit and
  a fifth of each slew limit in hand (``a8c77d1``). The revision keeps its
  11% with no slew share, and the derivative its 11% and 10%, as they were
  signed off: rebuilt at ``a8c77d1`` from synthesis, at another thread
  count, their final DEF files are byte for byte those of ``29b2574`` and
  ``bc18482``.

The revision's own checks on the layout of ``29b2574`` failed one, the
check of its timing models, at every corner::

    check_views: FAIL spi_mosi>spi_clk       min  model   1.4108 ns  sign-off   1.8351 ns  difference -0.4243 ns

Sign-off's timing table gives each endpoint's worst path alone. ``spi_mosi``
also reaches ``u_spi_port``'s ``held_addr[0]`` and ``held_wdata[0]``, whose
worst hold paths start at their own outputs (0.745 ns at
``held_addr[0]``), so the table's ``spi_mosi`` figure came from
``shift_in[0]`` alone. OpenSTA on sign-off's slow parasitics read 1.41 ns
from ``spi_mosi`` to ``held_addr[0]``: the model was right and the check's
reference short. The check now compares such a figure with the interval
from the lowest worst slack of those endpoints to the table's figure
(``eb68bf3``). All three products then pass at every corner, each with
the one interval, and the fast model at the slow corner still
fails (68 of 69 figures, the interval among them).

Final sign-off
--------------

Whole runs with ``--record``, own checks and ``--release`` runs, each
product on the working build named (the revision's and the derivative's
builds give the final DEF files that ``a8c77d1`` builds):

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-lane product (``a8c77d1``)
     - Low-power revision (``29b2574``)
     - Four-lane derivative (``bc18482``)
   * - Whole run
     - SIGNOFF PASS, 28 checks (the lock read none: the build's folder had
       no copy of it; a run of the lock check alone then passed)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``--release``
     - SIGNOFF PASS, 30 checks, record 20 of 20
     - SIGNOFF PASS, 30 checks, record 21 of 21
     - SIGNOFF PASS, 30 checks, record 20 of 20
   * - Own checks
     - 23 of 23
     - 23 of 23 (the check of the timing models as mended at ``eb68bf3``; 22 of 23 before)
     - 22 of 22
   * - Setup, slow corner; hold
     - +0.449 ns; +0.078 ns
     - +0.679 ns; +0.071 ns
     - +0.378 ns; +0.099 ns
   * - Power; IR drop (worse rail)
     - 100.38 mW; 0.55%
     - 83.50 mW, core 34.12 mW (goal 40.0); 0.39%
     - 115.53 mW; 0.67%
   * - Cells synthesized; placed; utilization
     - 37,775; 45,692; 58.1%
     - 30,757; 39,219; 56.8%
     - 44,772; 52,608; 58.2%
   * - Decap; spares
     - 11.30%; 560
     - 11.40%; 350
     - 11.10%; 560
   * - Coverage, lines and branches; mutants
     - 99.78%, 99.22%; 29 of 30, 17 of 20
     - 99.78%, 99.23%; 29 of 30, 17 of 20
     - 99.89%, 99.55%; 29 of 30, 17 of 20

Against the layouts of ``c0ef6d4`` the setup slack fell from +0.836 to
+0.449 ns (two-lane), from +0.717 to +0.679 ns (revision) and from +0.557
to +0.378 ns (derivative). The worst paths, read in each run's setup
report: the two-lane product's from the look-ahead's ``walk_step[2]`` to
``before_element[0][28]``, with no wire over 80 fF; the revision's from the
verdict's ``read_pointer[0]`` to a look-ahead clock gate's enable, through
two repair buffers that drive 150 and 170 fF; the derivative's from
``u_delay``'s ``rdata[30]`` to the look-ahead's ``range_start[3][12]``,
whose first two stages drive 110 and 143 fF. They were not worked on
further. The worst tick and the latency are unchanged (1,068 and 2,050 cycles at two lanes, 927 and
2,050 at four). The mutants runs leave the four older survivors.

Not run: the kit's extra DRC rules on the three GDS files, and a
clean-checkout ``make signoff``.
