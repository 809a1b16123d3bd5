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
2.51 ns, from a repair buffer sized on the flow's lighter wires. Its
repairs now keep 11% of each capacitance limit in hand, as the revision's
do, and its middle row's east edge lies on a gcell boundary too.

Sign-off
--------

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

Not run: the kit's extra DRC rules on the three GDS files, and a
clean-checkout ``make signoff``.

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

The derivative's second whole run, with 11% of each capacitance limit and
10% of each slew limit kept in hand, still found the same seven pins at up
to 2.61 ns. The branch's driver, rebuffer1244, is put in by the repair at
placement, before those margins apply, and the later repairs read its slew
under their margin on the flow's lighter wires. It stands in
``signoff/pending`` as ``sarmon4:electrical``.

Release runs on the working build of ``5f5ce33`` (the same layouts):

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
