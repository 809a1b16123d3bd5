Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it (R1 to
R9). A second reading of the plan found six more cases (S1 to S6). The
specification that fixed them changed the architecture, so it was reviewed
again in the same way (C1 to C10). Every fault below is fixed in the
specification, and each row names the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Committed pulses were counted twice: a 16-tick pulse at 0.0375 L per
       tick, committed as 0.6 L, was vetoed at its 11th tick with 0.41 L of
       itself already in the window. A score times 17 ticks wrapped 32 bits
       and accepted an unsafe pulse.
     - high
     - No committed sums. A pulse is judged once, on arrival, by a bound on
       the largest window that holds any of its ticks, and every tick by its
       real window. Bins saturate (see S4).
     - bench ``r1_pulses``
   * - R2
     - The root stood in for 13 ticks at score 1,200 while points scored 500,
       filling every bin with 1,200, and tick 14 vetoed at half the true SAR.
     - high
     - Every point is scored every tick and only exact scores enter the bins
       (see S6).
     - bench ``r2_steady``
   * - R3
     - A pulse job followed by its commit and a headroom rewrite delayed the
       tick verdict to about cycle 2,086, after the opening vector had left.
     - high
     - No commit pass. Window sum and headroom share one entry, and the 17
       headroom minima are written at the end of the pass. Worst tick about
       1,750 cycles.
     - bench ``workload`` (``tick_cycles``), assertion in ``verdict``
   * - R4
     - A descriptor arriving in frame 0 of a tick waited for a pulse job and
       the tick job, and its verdict came 12 frames after its start tick had
       left.
     - high
     - The start must be at least two ticks after arrival, pulses may not
       overlap, and a rejected pulse's ticks are marked and blanked.
     - bench ``r4_descriptors``
   * - R5
     - Lanes 0 and 1 and lane 2's real part left too few bits in
       ``u_coef_b``, and a 16-bit projection squared over four columns
       wrapped 32 bits.
     - high
     - ``u_coef_a`` holds lanes 0 and 1 and bits [15:0] of lane 2; projections
       are rounded to 15 bits, so a four-column score fits 32 bits.
     - bench ``r5_fullscale``
   * - R6
     - A shared BIST address counter masked to six bits failed good small
       macros at count 64.
     - high
     - Each macro is enabled and compared only while the counter is below its
       size.
     - bench ``r6_r8_bist``; ``make bist-fault`` (a stuck bit in
       ``u_headroom`` sets ``bist_fail`` and that memory's fault bit);
       ``make sim-bist-netlist`` on the final netlist, and
       ``make sim-bist-netlist-stuck`` (a stuck cell in ``u_pred``)
   * - R7
     - Random delay-line and window contents went out or crossed after
       power-on, and a ``core_reset`` left stale predictions.
     - high
     - A clear sequence zeroes the scoring memories after every reset, the
       queue empties, and the east data stays blanked (see S3).
     - bench ``r7_resets``
   * - R8
     - A BIST start during traffic broke the macros' access rule and left
       every coefficient at zero while the chip looked healthy.
     - high
     - A start is accepted only under ``core_reset``; afterwards ``run`` is
       cleared and the veto latched.
     - bench ``r6_r8_bist``
   * - R9
     - No placement site within 300 um of points under the middle of the edge
       macro rows.
     - high
     - 50 um bands between the core edge and the north and south macro rows,
       which hold the bottom and top rows of spare clusters.
     - floorplan check (bands); ``make check-physical``, spare reach on the
       final layout (270 um), and ``make check-physical-bad``, which removes
       the cluster in the south band under ``u_coef_a`` and fails at 362 um
   * - S1
     - Unscored vectors reached the amplifiers after power-up with ``run``
       at 0, and after a restart in the middle of a tick.
     - high
     - Ticks that were not scored are blanked; ``run`` set in mid-tick
       scores from the next tick.
     - bench ``veto_blanking``
   * - S2
     - A veto clear written for an old crossing released a newly detected
       crossing tick, or a rejected pulse, that had not yet left.
     - high
     - Each crossing tick and rejected pulse carries a mark that latches the
       veto again at the blanking stage; a clear releases only at an unmarked
       tick.
     - bench ``veto_blanking``
   * - S3
     - A reset erased the windows, so seven ticks at L/8 before it and seven
       after it went out within 16 ticks, about 1.75 L.
     - high
     - The east data stays blanked for 16 ticks after any reset.
     - bench ``r7_resets``
   * - S4
     - A window sum saturated at its all-ones value and, after the large bins
       left, read 1.5e9 low for good.
     - high
     - Bins saturate at 2^28 - 1 and the limit has 28 bits, so the window sum
       never saturates and every subtraction is exact.
     - bench ``r5_fullscale``
   * - S5
     - The committed sum counted pulse energy that no window could hold
       together: a 32-tick pulse at s with L = 20 s was vetoed at its fifth
       tick, and two 16-tick pulses 100 ticks apart vetoed the second.
     - high
     - Same fix as R1: the bound counts only bins and queued pulse ticks
       within 15 ticks of the new pulse.
     - bench ``r1_pulses``
   * - S6
     - Node bounds in the bins made a member's window read 1,500 instead of
       600, and a true window of 760 was vetoed.
     - high
     - Same fix as R2: node scores settle the verdict early and never enter
       the bins.
     - bench ``dominance``
   * - C1
     - The first pulse bound added the 15 ticks before a pulse to the whole
       pulse: a 100-tick pulse at L/20 following another at L/20 read 31 s =
       1.55 L and was vetoed, though no window held more than 0.8 L.
     - high
     - The bound is the exact largest window that holds a tick of the pulse.
       The pulse job gives a point eight cycles and yields to tick jobs.
     - bench ``r1_pulses``
   * - C2
     - Window and ``LIMIT`` writes were allowed once ``run`` was 0 while the
       last tick job still ran, so a point could be scored with a half-written
       row and a crossing tick could leave.
     - high
     - Windows and ``LIMIT`` are refused until no job runs or waits
       (``STATUS`` bit 9).
     - bench ``spi_registers``
   * - C3
     - Headroom clamped at zero after a crossing let a zero vector settle the
       next tick early, and then raised a false dominance alarm.
     - medium
     - Carried sums (window minus the next bin to leave) replace headroom and
       are compared with the current limit; no early verdict on the first
       scored tick after a gap.
     - bench ``dominance``
   * - C4
     - The blanking rule released the stream at the first unmarked tick with
       the veto still latched, so ``veto_n`` low did not mean blanked.
     - medium
     - Every tick is blanked while the veto is latched.
     - bench ``veto_blanking``
   * - C5
     - Bins kept the scores of blanked ticks, so one bit error in an opening
       frame blanked the next 15 safe ticks.
     - medium
     - The bin of a blanked tick is zeroed in the next tick's pass.
     - bench ``veto_blanking``
   * - C6
     - A cut opening frame left the tick boundary open, and one lost mark or
       entry shifted every later verdict by a tick.
     - medium
     - A cut opening frame opens its tick with a crossing verdict; marks and
       queue entries carry the tick number's low bits, and a mismatch blanks
       the tick with ``ALARM.late``.
     - bench ``link_errors``
   * - C7
     - One merged mark range blanked accepted pulses between two rejected
       ones.
     - medium
     - Four mark ranges; only a fifth is merged.
     - bench ``veto_blanking``
   * - C8
     - A write of ``bist_start`` with ``core_reset`` cleared in the same word
       left the outcome open, and the test could run into functional traffic.
     - medium
     - A start needs ``core_reset`` set both before and after the write, and
       ``run`` and ``core_reset`` writes are ignored during a test.
     - bench ``r6_r8_bist``
   * - C9
     - The flag phase came from the link receiver, which is in reset during a
       self-test, so the self-test flags had no edge to change on.
     - medium
     - A divide-by-two under ``rst_n`` alone, phased once by the first
       ``link_frame``.
     - bench assertion on every run
   * - C10
     - A descriptor arriving while an earlier one waited for its job could
       overlap it and pass the rules.
     - medium
     - A descriptor holds its slot from arrival and counts as queued while
       its job waits.
     - bench ``r4_descriptors``

The second review also asked for a defined saturation (a score of 2^28 or
more), for dominance in the chip's own rounded arithmetic, and for the
``LIMIT``, probe, MISO and two-lane points that the interface now gives.

Not a fault: the reviewers recomputed the die (2,530 um), core (1,850 um), pad
counts (20, 20, 15 and 14), utilization, cell estimate, SRAM read paths (about
2 ns of slack at the slow corner), pad budgets (flags about 4.3 ns into 10 pF
of a 12 ns window; a rising-edge SPI launch leaves about 21 ns, a falling-edge
one 0.8 ns; the east link about 2 ns) and the vertical tracks through the
middle-row gaps. No power figure was estimated, so the IR budget was not
checked at review.

Found after release 1.0
-----------------------

The scan capture simulation of the release 1.0 netlist, not a review, found
one more fault. The self-test enable register lies in a scan chain, so in
shift and capture every macro's ``A_BIST_EN`` changed with the chains next
to macro accesses, which the macros forbid and no timing mode checks. Ten
captured bits of ``u_delay`` then differed between the runs with and
without delays (high severity for test, none in operation). The fix holds
the enable low in test mode, as a metal-only ECO with a spare multiplexer
(``eco/mbist_test_hold.patch``, ``runs/capture_eco.rst``), and it is
covered by ``make sim-capture-sdf`` at both corners.

Four-lane derivative
--------------------

The four-lane derivative (``sarmon4``) was reviewed in the same way against
the requirements, the plan's four-lane section and the released
specification and interface (D1 to D4).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Both builds reported the same identity and have the same pinout, so
       a host could load a 128-point model into release 1.1, whose points
       64 to 127 would go unsupervised and whose node factors would apply
       to the wrong points, or a 64-point model into the derivative.
     - high
     - The derivative's patch gives the points supported in the read-only
       field ``CTRL.points`` (128); the two-lane product reads 0 there and keeps its
       identity. The interface gives both values and tells the host to
       refuse a model of another size.
     - bench ``spi_registers`` at both builds, which reads the field and
       runs a host sequence that refuses a model of the wrong size
   * - D2
     - Sign-off would have elaborated the derivative at two lanes: the
       design JSON has no parameters and a bench may not override one, and
       editing ``rtl/`` would change the release's stage keys.
     - high
     - The derivative's RTL is a copy of ``rtl/`` with the capture ECO's
       patch and ``sarmon4/four_lanes.patch`` (``LANES`` = 4), and its
       design JSON names the copy and gives the bench ``LANES`` by a define.
     - ``runs/sarmon4_bench.rst`` (128 points scored, mutants drawn from
       the copy), ``make equiv-sarmon4`` (reference at four lanes), and the
       release's two GDS files rebuilt byte for byte from a clean checkout
   * - D3
     - The die goal, locked before the derivative's freeze, left 0.6% of
       cell area in hand before the core needed another row.
     - medium
     - The derivative's limits carry no die goal until its freeze; the
       outline is derived from the freeze synthesis.
     - ``runs/sarmon4_freeze.rst`` and the specification (Four-lane
       derivative)
   * - D4
     - A fault found at four lanes in code that both builds share would
       make the one bench fail at two lanes, with no rule for it.
     - medium
     - Such a fault is fixed in the derivative's patch, its failing run
       stays in the bench and in the release configurations' pending list,
       and release 1.1 is reported open until a functional ECO.
     - ``runs/sarmon4_bench.rst``: no fault at four lanes in the bench.
       Two faults were found in the derivative's netlist runs. The macros'
       writes during the shift (``runs/sarmon4_capture_memory.rst``) are in
       release 1.1 too: the derivative's patch holds the requests off, the
       directed run ``sim-capture-first-load`` fails on the release and
       stands in ``signoff/pending``, and release 1.1 is reported open until
       a second ECO. That ECO, the scan hold ECO
       (``runs/eco_scan_hold.rst``), holds the nine request pins with spare
       multiplexers and is release 2.1's delivered layout. In the release
       2.1 run (``runs/release_2_1.rst``) ``make signoff`` ran, on its
       netlist, ``sim-capture-first-load`` and ``sim-capture-first-load-sdf``
       at both corners, which pass, and ``sim-capture-first-load-bad``,
       which must fail on release 1.1's netlist and did; ``make
       capture-macro-writes`` counts no macro write during the first load
       on release 2.1 and the derivative, and 205 on release 1.1. The
       scan-data checks across the SPI clock
       (``runs/netlist_bist_crossing.rst``) were a fault of the simulation,
       fixed for both products in how the SDF is written

Low-power revision
------------------

The low-power revision (``sarmon_lp``) was reviewed against the
requirements, the plan's section on the revision and the released
specification (P1 to P3).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Synthesis ties the test enable of every gate that it infers, and the
       scan swap joins ``scan_en`` only to the flops that it swaps. The six
       flag registers share the enable ``update``, which in shift follows
       shifting registers, so their gate would open on some edges only and
       the chain through them would lose or repeat bits.
     - high
     - The scan swap connects the test enable of every tied
       ``sg13g2_slgcp_1`` to the ``scan_en`` pad's net and stops if a test
       enable is driven by anything but a tie cell or ``scan_en`` through
       buffers. The floorplan and scan check counts the gates and fails
       one whose test enable is off the ``scan_en`` tree.
     - ``make check-floorplan-lp`` in CI; ``make sim-scan-lp``, with the
       slow and fast delays too; ``make sim-scan-gate-tied-lp``, which ties
       the first inferred gate's test enable low and must fail
   * - P2
     - A gate of nine or ten registers with one buffer drives nine or ten
       clock pins and breaks the cells' fanout limit of 8. Without a
       buffer, the drive-1 gate gives 0.167 ns of slew into 0.039 pF at the
       typical corner, over the 150 ps clock-pin limit.
     - medium
     - No driver below a gate takes more than eight sinks, and every gate
       drives buffers alone. The scan swap joins the gates of one enable
       into groups of at most 64 registers, and the clock tree stage stops
       on a gate that drives a register or a driver with more than eight
       sinks.
     - the clock tree stage's check (``flow/gate_trees.tcl``) and the
       whole sign-off run's electrical check
   * - P3
     - The plan first counted 14 mW of savings at 3.5 uW a register, but a
       gated register still draws 0.74 uW, 122 of the SPI side's registers
       are not clocked in the power window, and every gate draws about
       2 uW. Net, the registers save 10.9 mW and 500 gates of eight cost
       1.1 mW, which would leave 40.9 mW, over the target.
     - high
     - The budget names three terms (registers, gates, the tree below the
       gates), groups are kept at 16 registers or more, and the trial
       layout's power at the typical corner is compared with the budget
       before the release runs.
     - the trial and whole sign-off runs of the revision
       (``runs/sarmon_lp_power.rst``) and the whole run's goal on core
       power
