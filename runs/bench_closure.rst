Testbench closure
=================

The testbench and its reference model were extended, from the specification
and the interface document, in four places: the run ``workload`` now drives
the peak workload, two surviving control mutants have tests that catch them,
a tick that opens while the previous tick's job still runs is driven in
``link_errors``, and the reset run keeps its check of an early SPI frame in
test mode, which failed on the frozen design. The bench still has twelve
runs. They pass in Verilator, in Verilator from a random start state
(``r7_resets``) and in the four-state simulator, and together take 14.5 s of
Verilator time in sign-off's bench check, against 12.1 s before.

Peak workload
-------------

The power and IR-drop figures are taken from the run ``workload``, which
now drives the peak that the specification names: no stand-in, a pulse
scored every tick and the link full.

- All 64 points hold random coefficients within +-200. A column then
  projects to at most 1,600 after rounding, so a score is at most
  15,360,000, and 16 of them stay under the limit of 268,435,455 for any
  vector and any amplitudes. No tick crosses and no pulse is vetoed, with
  any seed.
- The 16 nodes and the root hold full-scale coefficients that line up with
  a base vector whose parts are all between 1,200 and 2,047 in magnitude.
  Each of their columns projects to at least 9,590, so every node and the
  root score over 368,000,000 and none stands in.
- The scored vector is the base vector turned by one quarter turn per tick,
  so every sample of every channel changes from tick to tick while the
  scores stay as they were, give or take rounding.
- One descriptor arrives in each tick, in one of the tick's last four
  frames, with random amplitudes on all eight channels, a start offset of
  2 and a duration of 1. Every one is queued, and its pulse job is still
  running when the next tick opens, so every tick is a worst tick.
- Every word slot carries a word that differs from the one sent in the
  same slot of the previous frame. Descriptor slots that carry no
  descriptor word hold random words under a random idle header (0 or 3 to
  15).

The run checks the latency, ``WORST_TICK`` against the tick pad, the queue
and every register and pad against the model, as before, and now also that
no node or root stands in, that every descriptor is queued, that no tick
crosses and that ``alarm`` stays low.

The power window opens when the first tick after the 16-tick hold reaches
the blanking stage and closes when the sixteenth tick after it does, so it
holds exactly 16 ticks of unblanked east data, with the engine in its
steady pattern throughout. The figures are the same with seeds 1, 2, 3
and 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``tick_cycles`` (goal 1,900)
     - 1,068
   * - ``latency_cycles``
     - 2,050
   * - ``workload_from_ns``
     - 4,250,325
   * - ``workload_to_ns``
     - 4,578,005
   * - window length
     - 327,680 ns (16 ticks of 2,048 cycles)
   * - simulated time of the run
     - 4.63 ms (463,401 cycles)
   * - Verilator CPU time (sign-off bench check)
     - 4.1 s

Loading the coefficients of 64 points and 17 dominating factors through
the SPI port takes 376,000 of the run's cycles.

Early SPI frame in test mode
----------------------------

The interface document (Resets) says that after ``rst_n`` the SPI port
ignores a frame that began while ``rst_n`` was low, until ``spi_cs_n`` has
been high, and (Test mode) that both reset synchronizers are bypassed in test
mode. The reset run ``r7_resets`` checks this in test mode, where the SPI
registers shift on ``link_clk``. In each of two frames ``spi_cs_n`` falls
while ``rst_n`` is low, one and then two cycles before ``rst_n`` rises. The
frame is a write of ``PROBE_POINT`` whose bit 0 is taken on the first edge
after the release, which is the only alignment in which the port could carry
it out. After two cycles with ``spi_cs_n`` high, a read of ``PROBE_POINT``
must return 0 and a read of ``ID`` must return ``0x5341524D``.

On the design as frozen the port carried out both writes. The run failed in
Verilator, in Verilator from a random start state and in the four-state
simulator, with the same lines::

   [104232] r7_resets: test mode write of PROBE_POINT = 41, chip select low 1 cycle before rst_n rose
   [104290] r7_resets: test mode read of PROBE_POINT: status 80, data 00000029
   [104290] ERROR: the write of a frame begun 1 cycle before rst_n rose was carried out
   [104412] r7_resets: test mode write of PROBE_POINT = 42, chip select low 2 cycles before rst_n rose
   [104470] r7_resets: test mode read of PROBE_POINT: status 80, data 0000002a
   [104470] ERROR: the write of a frame begun 2 cycles before rst_n rose was carried out
   BENCH FAIL: r7_resets: 2 bench errors, 0 model mismatches, 0 timing conflicts

A trace of ``u_spi_port`` shows the frame with a one-cycle lead, edge by edge
(every signal 1 ns after the edge named):

.. list-table::
   :header-rows: 1

   * - Edge
     - ``spi_cs_n``
     - ``rst_n``
     - Port
   * - 104175
     - falls after the edge
     - low
     - ``armed`` 1, ``cs_n_sync`` 1
   * - 104176
     - low
     - low, rises after the edge
     - frame registers in reset; ``armed`` takes ``cs_n_sync``, still 1
   * - 104177
     - low
     - high
     - bit 0 shifted in; ``cs_n_sync`` falls, but ``armed`` now holds itself at 1
   * - 104232
     - low, rises after the edge
     - high
     - bit 55; the write request toggles
   * - 104234
     - high
     - high
     - request seen on ``clk``
   * - 104235
     - high
     - high
     - ``host_req`` with ``armed`` 1: ``PROBE_POINT`` is written with 0x29

With a two-cycle lead ``cs_n_sync`` falls on the last edge in reset (104356),
and ``armed`` takes its old value of 1 on that same edge. The write follows
on edge 104415 with 0x2A.

The cause was the chip select synchronizer, which ran through reset. The
port arms with ``armed <= cs_n_sync | (rst_n & armed)``. ``cs_n_sync`` lies
two flip-flops behind ``spi_cs_n`` and ``armed`` is a third, so during reset
``armed`` showed the chip select of three edges before. In test mode
``rst_n`` reaches ``armed`` with no synchronizer in between, so a chip select
that fell fewer than three edges before ``rst_n`` rose was still seen high
when reset ended, and armed the port for that frame.

``rtl/spi_port.sv`` has since been changed (its comments give how), and the
port now ignores both frames. ``r7_resets`` passes in Verilator, in Verilator
from a random start state and in the four-state simulator, with these
lines::

   [104232] r7_resets: test mode write of PROBE_POINT = 41, chip select low 1 cycle before rst_n rose
   [104290] r7_resets: test mode read of PROBE_POINT: status 80, data 00000000
   [104412] r7_resets: test mode write of PROBE_POINT = 42, chip select low 2 cycles before rst_n rose
   [104470] r7_resets: test mode read of PROBE_POINT: status 80, data 00000000

Surviving mutants
-----------------

The sign-off mutant check of the frozen design left five control mutants
and one of the whole draw alive. Two now have tests, and four change
nothing at the ports under inputs that the interface allows.

Mutant 102 (``scheduler``) inverts ``!window_busy`` in the condition that
ends a tick job's drain. The job then ends once the lanes and the score unit
are idle, while the window unit still writes its last results, about three
cycles before the verdict settles instead of three cycles after. At the ports
this only changes a tick that opens in those cycles. ``link_errors`` now
reads ``WORST_TICK`` after whole tick jobs (1,057 cycles from opening to
verdict, with no pulse and no stand-in), then cuts the frames of the next
tick so that the tick after it opens 1,056 cycles after it. The job is then
still scoring its last point, so the interface's rule applies: the running
tick crosses, the new tick is not scored, and both are blanked. The model is
told that the job runs until the cycle before the verdict, since a verdict
that does not settle early settles when the last point is scored. On the
mutant the earlier tick passes and the new one is scored::

   [152900] model: tick 30 opens 1056 cycles after tick 29, whose job still runs: tick 29 is crossing, tick 30 not scored
   [152909] ERROR: veto_n is 1, expected 0
   [153878] ERROR: tx_data 7ff, expected blanked (word 7ff of cycle 151828, tick 29)
   [153960] ERROR: tick pulse for tick 30, which was not scored
   BENCH FAIL: link_errors: 5 bench errors, 0 model mismatches, 0 timing conflicts

Mutant 106 (``lookahead``) inverts ``gather_count >= 3'd1`` in the branch
that reads the queued pulses' scores from ``u_pred``. No score of a queued
pulse is then read, and the bound takes the last word read from
``u_pred`` (zero after the self-test) in its place. No run had a pulse whose
veto rested on a queued pulse's ticks. ``r1_pulses`` now queues a pulse of
15 ticks at 96,100 per tick (bound 1,441,500 against 1,600,000), then sends
a one-tick pulse of 160,000 right after it. Every window that holds the new
pulse holds at most the 15 queued ticks and bins near zero, so the bound is
1,601,500 and the pulse is vetoed. On the mutant it is queued::

   [165063] model: descriptor 8 arrives in tick 75 (start 157, duration 1): vetoed
   [170312] ERROR: read 0x0009 read 80000008, expected 80000808 (mask ffffffff)
   [170548] ERROR: QUEUE 0000001f, expected 4 occupied slots
   BENCH FAIL: r1_pulses: 2 bench errors, 0 model mismatches, 0 timing conflicts

Mutant 97 (``sram_1p_1024x64``, ``u_bins``) holds ``A_BIST_REN`` at 1. In
the kit's model a self-test write with the read enable high also loads the
written word into the output register (write-through). The wrapper's
``rdata`` loads the macro output only on the edge after a read, from
``read_pending``, which the mutant leaves alone. On that edge the output
still holds the read's data, and a write in the cycle after the read changes
the output on the same edge, after ``rdata`` has taken it. With ``A_BIST_EN``
low the self-test pins are not used. So ``rdata``, and every port, stays as
it was for any input with ``scan_en`` low.

Mutant 103 (``delay_line``) loads ``first_tag`` on odd words, and while no
word is valid, instead of on even words. ``first_tag`` is used only for a
tick mark on an even word, which is written with the odd word after it. The
mutant then writes the tag of the odd word before the marked word. The tag
is the low bits of the latest tick number plus 1 (0 before the first tick),
which changes only when a tick opens. A tick opens at most 15 words after
its opening marker, and the next opening marker comes at least 64 markers,
so 64 words, later. The tag is therefore the same on the marked word and on
the word before it, and the first word after a reset is even with tag 0 on
both sides.

Mutant 109 (``lookahead``) lets ``near_after_high`` load a fifth queued
pulse during a job's setup. The setup loads only queued pulses with a tick
within 15 ticks before the start (and after the arrival) or after the end,
decided before the job, so arrived before it. Each such pulse held a slot
when the descriptor arrived, and rule 7 rejects a descriptor with more than
four of them, so at most four are loaded and ``near_count`` is below four
whenever one is. A fifth needs a descriptor that rule 7 rejects. The RTL
asserts the same.

Mutant 27 (``lookahead``) inverts bit 26 of ``LOWEST``, the start value of
``after_side_peak``, which moves it from -8,589,934,592 to -8,522,825,728.
Every candidate is a sum of at most 16 elements, each above -2^28, so it is
at least -2^32 and replaces either start value. Every job has a candidate,
because in the last step the first tick after the pulse is at offset 15 and
``job_inside`` is at most 15. The peak, and so the bound, is the same after
every job.

.. list-table:: Mutant check
   :header-rows: 1

   * - Draw or mutant
     - Bar
     - Before
     - After
   * - all modules
     - 26 of 30
     - 29 (2 proved equivalent)
     - 29 (2 proved equivalent)
   * - control logic
     - 14 of 20
     - 15 (1 proved equivalent)
     - 17 (1 proved equivalent)
   * - 27
     -
     - survived
     - survived, no output changes
   * - 97
     -
     - survived
     - survived, no port changes
   * - 102
     -
     - survived
     - caught by ``link_errors``
   * - 103
     -
     - survived
     - survived, no port changes
   * - 106
     -
     - survived
     - caught by ``r1_pulses``
   * - 109
     -
     - survived
     - survived, needs a descriptor that rule 7 rejects

The check took 342 s (``signoff run signoff/sarmon.toml -j 4 --only
mutants``).

A tick that opens during the previous tick's job
------------------------------------------------

The interface document (Where requests meet) states that when a link's
frame markers come early, so that a tick opens while the previous tick's job
still runs or waits, the running tick's verdict is crossing and the new tick
is not scored and is blanked. No run drove this, and three branches of
``u_verdict`` were never reached.

``link_errors`` now ends with that case. After the earlier checks it stops
the engine, gives the root and node 0 full-scale coefficients on channel 0
so that no tick settles early (point 0 scores 2,048 a tick, the root and
node 0 16,760,836), starts again and waits out the hold. It then cuts the
frames of one tick so that the next opens 600 cycles after it: the first
frames stay whole, one is cut short and the rest carry one word each, and
each cut sets ``ALARM.frame`` and ``ALARM.crc``. The run checks that the
running tick crosses and is blanked, that the early tick is not scored and is
blanked, and that the tick after it passes once the veto is cleared. The
second case, one cycle before the verdict, is the one of mutant 102 above.

The model gained the case. When a tick opens while the previous scored
tick's job still runs (within 1,000 cycles of its opening, or before a cycle
that the bench knows the job to reach), the previous tick becomes crossing
and the veto latches unless it had settled early, and the new tick is not
scored. A tick that opens between 1,000 and 1,200 cycles without that
knowledge is a timing conflict. The rows that the cut job has left score
the new vector, so the model requires that every point scores the same on
both vectors. The next scored tick takes the bin of an unscored previous
tick out of every window, as the design does. The bench gives the tick pad
pulse that comes right after such an opening to the tick that was cut short.

The interface does not say what the windows hold after such a tick. In the
design the bins of the tick that was cut short stay in the windows although
it is blanked, because the early tick has no window pass to zero them, and
its later points hold the new vector's scores. Both can only overstate a
window, and the run keeps both vectors equal in every point's score.

.. list-table:: Coverage (``--only bench,coverage``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - lines
     - 99.77% (1,726 of 1,730)
     - 99.88% (1,730 of 1,732)
   * - branches
     - 99.64% (840 of 843)
     - 99.76% (842 of 844)

The branch ``collision && job_bound`` (``rtl/verdict.sv``, line 273) is now
reached. Two branches stay unreached, and no input reaches them:

- ``collision && pending_bound`` (line 270) needs a tick to open while the
  previous tick's job is requested but not started. A requested tick job
  waits at most for the end of a pulse job's current point (12 cycles at two
  lanes) and the window unit, and it is never requested during a clear
  sequence or a self-test, since ``ready`` is low then. Two ticks open at
  least 64 words apart, because 64 frame markers lie between their opening
  markers.
- The ``else`` arm of ``entry_age[entry] > settle_age`` (line 223) needs two
  entries to settle in the same cycle. The CRC result reaches only the newest
  entry, and job results and the collision reach only the entry of the
  running job (the waiting one is the case above). A scored newer tick exists
  only once the older tick's job has ended, so the older entry has settled.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated cycles
     - Verilator CPU (s)
     - Four-state simulator wall (s)
   * - ``workload``
     - 463,401
     - 4.1
     - 13.7
   * - ``r1_pulses``
     - 175,650
     - 1.4
     - 5.5
   * - ``r2_steady``
     - 179,349
     - 1.3
     - 5.5
   * - ``r4_descriptors``
     - 81,800
     - 0.8
     - 2.7
   * - ``r5_fullscale``
     - 115,705
     - 0.7
     - 3.1
   * - ``r6_r8_bist``
     - 52,779
     - 0.3
     - 1.9
   * - ``r7_resets``
     - 106,516
     - 1.0
     - 2.2
   * - ``dominance``
     - 133,864
     - 1.1
     - 4.3
   * - ``veto_blanking``
     - 199,876
     - 1.3
     - 7.3
   * - ``link_errors``
     - 157,340
     - 1.2
     - 4.7
   * - ``spi_registers``
     - 160,036
     - 0.9
     - 4.7
   * - ``r7_resets`` from a random start state
     - 106,516
     - 0.5
     - 3.7 (without it)

The four-state bench run then dropped every plusarg of an entry after the
first, so its last entry ran ``r7_resets`` without the random start; the
tool layer's bench targets now keep them all. The four-state bench run from
a random start state passed ``r7_resets``, ``link_errors`` and ``r1_pulses``
with seeds 1 and 2, and Verilator passed ``workload``, ``link_errors`` and
``r1_pulses`` with seeds 2, 3 and 7 and a random start state.

Sign-off's gate-level check (``--only gatesim``) passed all twelve runs on
the synthesized netlist and on the final netlist, each from three random
starts and from all ones, in 502 s. The workload takes 83 s of CPU time on
the final netlist, against 42 s before.

Not done
--------

Two branches of ``u_verdict`` stay unreached, for the reasons given above,
and no exclusion was added for them. Mutants 27, 97, 103 and 109 stay
survivors, with the reasons given above. The power and IR-drop figures of
the new window are in the closure record of the routed chip, from the whole
sign-off run.
