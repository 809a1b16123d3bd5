Bins to zero after a burst of short ticks
=========================================

A burst of ticks that early frame markers cut short made a tick job run
past the blanking stage at four lanes. The window unit now marks the bins
that it zeroes instead of writing them in the pass, which bounds every tick
job. The change reaches every product, so the three layouts were built
again from synthesis and signed off.

Cause
-----

Since the verdict queue mend a pass zeroed the bins of blanked ticks by
reading and writing every entry of ``u_bins`` that held one, for every
point. Each point's plan cost its reads plus its zero writes plus its new
bin. When the bins to zero alternate with bins that stay over all eight
entries, both read plans touch all eight entries and seven entries are
written, so a point took 16 cycles of ``u_bins`` against its 6 at four
lanes, and the scheduler left a gap of 10 cycles after every point.

Link traffic gives that pattern. In a burst of ticks cut to 104 to 150
cycles (a whole opening frame and 63 frames of one or two words), tick
t + 16 opens 2,036 cycles after tick t for every other t and 2,028 for the
rest, against the 2,032 cycles after which a tick's first word reaches the
blanking stage. At each blanking decision every second tick's bin has no
later tick of its bin open and is marked, and the bins to zero alternate.
With the RTL before the change (``57288cd``),
a four-lane pass that took bins ``0xAAAA`` ran 2,190 cycles, so the first
whole tick after the burst was blanked as late with ``ALARM.late`` set, the
veto latched and no ``tick`` pulse, and the next whole tick was not scored.

Fix
---

The pass marks the bin numbers that it takes off the window sums
(``zeroed_bins``). A marked bin reads as zero to every later pass and to the
pulse job until a pass writes that bin for every point, and the marks stay
until the clear sequence has zeroed ``u_bins``. Marked bins are neither read
nor counted in a plan, so a point needs at most nine cycles of ``u_bins``:
eight reads and its new bin. At two lanes a point's rows take 12 cycles, so
no plan leaves a gap. At four lanes the worst plan leaves 3 cycles a point,
a tick job of about 1,330 cycles. After ``run`` is cleared the window unit
writes zero to the marked bins of every point before the engine counts as
stopped (``zero_sweep``), so the memory window still reads them as zero.
The specification (Ticks, Timing of a tick) and the interface (STATUS,
Memory windows) state both.

Testbench
---------

The bench run ``short_ticks`` plays such a burst and then whole ticks. At
four lanes it takes the lengths above over 83 ticks from a tick of bin 5.
At two lanes the same lengths leave the passes too far apart, so 26 ticks
of 95 to 191 cycles and one of 500 make the first whole tick's pass take
the marks of many ticks at once. The run checks that the engine is idle
within the specification's longest tick job and start delay after each
whole tick opens, that each scored whole tick settles within that bound and
the goal of 1,900 cycles, that the ticks after it are scored and sent, and
that no verdict comes late after the burst. Ticks of the burst that open
while the four-deep verdict queue is full are late by the interface's rule
for link errors, so the run clears ``ALARM`` and the veto once the burst has
left.

.. list-table::
   :header-rows: 1

   * - ``short_ticks``
     - RTL of ``57288cd``
     - RTL of ``71c9e09``
   * - two lanes: engine after the first whole tick (59) opened
     - still busy at 1,129 cycles (the bound is 1,110); run fails
     - idle; tick 59 took its marks at 7 cycles a point, ticks 60 to 62
       settle at 1,058 cycles and are sent; run passes
   * - four lanes: engine after the first whole tick (120) opened
     - still busy at 1,377 cycles (the bound is 1,358); tick 121 gives no
       ``tick`` pulse and is blanked; run fails
     - idle; tick 121 settles at 923 cycles, ticks 121 to 123 are sent;
       run passes

The burst runs inside the ``link_errors`` run, after a reset, since the
bench may hold twelve runs at most, and alone as ``+test=short_ticks``. The
whole bench passes at both lane counts with the change (24.9 s and 25.6 s
of CPU under load; worst tick and latency unchanged at 1,068 and 2,050
cycles at two lanes, 927 and 2,050 at four). At two lanes no legal frame
lengths were found that make one pass zero alternate bins over all eight
entries: a two-lane job of about 1,080 cycles spans about 11 ticks of at
least 95 cycles, and the most found was ``0x72a8``, alternating in five
entries, which took the old RTL to 14 cycles a point. The first whole tick
after the burst finds its verdict entry taken by a burst tick's mark, so it
is late and blanked at both lane counts by the interface's rule, and gives
no ``tick`` pulse even where it is scored. The interface now says so.

Four runs failed at four lanes on the new RTL with the bench as it was
(``r1_pulses``, ``r5_fullscale``, ``link_errors``, ``spi_registers``):
each read ``STATUS`` or a memory window during the stop sweep. The stop
now waits until ``STATUS`` shows the engine stopped.

Review
------

The change was read against the specification by someone who had no part
in it, with simulations of its own. A unit bench of the window unit with the
scheduler, at two and four lanes and score latencies of 2 to 24 cycles, ran
63 fixed plans from every starting bin and 300 random sequences of passes
with marks carried between them, stops, starts during the sweep and
restarts during jobs, and compared every bin, window sum, carried sum and
node maximum with the Ticks equations after every pass. A point never read
more than 8 entries, the longest tick job was 1,319 cycles at four lanes and
1,073 at two, no two users met on ``u_bins`` or ``u_sums``, and every sweep
left the marked bins zero and the rest unchanged. A bench of two look-ahead
units, one over stale bins with marks and one over zeroed bins, ran about
1.08 million bin reads with no difference.

It found one fault. The marks were first dropped at a start, but the clear
sequence zeroes ``u_bins`` only once the engine is idle, so a tick job that
waited or ran through the start read the old scores of marked bins. On the
two-lane chip a restart 246 cycles into tick 21's job gave ``PROBE_SUM``
30,000 against the model's 40,000, and no veto; the unit bench showed 564
wrong point results and 2,599 wrong pulse reads across starts in one run.
The marks now stay until the clear sequence's last write (``71c9e09``), and
the same runs show none, at both lane counts and every latency. The review
also found that the interface said every bin of a blanked tick reads zero
once the engine has stopped, while the bin of the last scored tick keeps its
score, and the text now says which bins are zeroed.

Layouts
-------

The change removes the zero writes and adds the marks, the sweep and the
pulse job's mask. Synthesis gives the two-lane product 38,143 cells against
37,775 before, and the revision 30,982 against 30,757. All three
layouts were built again from synthesis. Every time, the global route's one
edge over capacity was at ``u_headroom``'s north-east corner, where the
memories' read buses gather at the middle-row channel, and each time the
track itself was free: only the share that the router holds back was
exceeded.

.. list-table::
   :header-rows: 1

   * - Global route (gcell edges over; setup slack at global route)
     - Two-lane
     - Revision
     - Derivative
   * - RTL of ``eb3c93f``, reserves of a twentieth on Metal4 and Metal5
     - 0; 0.851 ns
     - 1 after the repairs (horizontal, above the corner)
     - 1 after the repairs (vertical, east of the corner)
   * - no reserve on Metal4
     - -
     - 1 at the first route (the same band)
     - 0; 0.833 ns
   * - no timing priority
     - -
     - (its setting already)
     - 0; 0.800 ns
   * - no reserve on Metal5, a twentieth on Metal4
     - -
     - 0; 0.670 ns
     - -
   * - RTL of ``71c9e09``, reserves of a twentieth
     - 1 at the first route (vertical, east of the corner)
     - -
     - -
   * - RTL of ``71c9e09``, no reserve on Metal4
     - 0; 0.805 ns
     - -
     - -

No standard cell pin uses Metal4, so the flow now holds back none of it
(``8909004``), which the derivative takes too. The revision keeps a
twentieth on Metal4 and none on Metal5, which no standard cell or macro
pin uses. A sign-off run of the routing, timing, electrical and physical
checks (19 checks, no bench) passed on all three layouts of ``eb3c93f`` with
those reserves and again on all three of ``8909004``.

The SDF step then stopped on the two-lane netlist: the writer joined the
rising and falling scan-data setup checks of ``held_wdata[28]`` in the SPI
port into one line without an edge, so the drop of those checks across the
SPI clock counted 318 lines for 80 flops against 320. The drop now takes
such a line and counts it as two (``af69ee8``).

Sign-off
--------

Whole runs with ``--record`` on the working builds of ``006c78a`` (the
layouts of ``8909004``, whose flow inputs it leaves unchanged):

.. list-table::
   :header-rows: 1

   * - Product
     - Verdict
     - Setup, hold (ns)
     - Power; IR drop
     - Tick; coverage; mutants
   * - two-lane
     - SIGNOFF PASS, 29 checks
     - +0.739, +0.074
     - 99.35 mW; 0.54%
     - 1,068; 99.78% lines, 99.22% branches; 28 of 30, 17 of 20
   * - revision
     - SIGNOFF PASS, 29 checks
     - +0.548, +0.062
     - core 34.18 mW (83.56 mW with the pads); 0.40%
     - 1,068; 99.78% lines, 99.24% branches; 28 of 30, 17 of 20
   * - derivative
     - SIGNOFF PASS, 29 checks
     - +0.726, +0.074
     - 115.12 mW; 0.67%
     - 927; 99.78% lines, 99.10% branches; 28 of 30, 17 of 20

The ``--release`` runs of the two-lane product and the derivative on the
same builds ended SIGNOFF PASS (30 checks, record 20 of 20). The
revision's had not finished when this record was written.

Against the layouts of ``a8c77d1`` setup slack rose on the two-lane
product (+0.449 ns) and the derivative (+0.378 ns), and fell on the revision
(+0.679 ns). Every own check passed: 23 of
23 for the two-lane product (the seven timed simulations after the SDF
fix), 23 of 23 for the revision and 22 of 22 for the derivative.

One mutant survives that is new: number 9, ``clear_write && clear_last``
stuck at 0 in ``rtl/window.sv``, so that the clear sequence never drops
the marks. After a clear every marked bin is zero in memory, and each
scored tick drops the mark of its own bin, so the marks only make the
next stop's sweep run when it need not. A test must restart the engine
during the stop sweep and stop it again before a tick is scored, then see
the engine stopped at once; it is not written yet. The four older
survivors stay as before.
