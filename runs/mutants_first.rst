First mutant runs
=================

Once all twelve bench runs passed (``dc8172b``), the sign-off mutant check
caught 24 of the 30 mutants drawn over all modules, under its bar of 26, and
14 of 20 in control logic. The survivors showed four gaps in the testbench:
test mode was never entered, so a stuck reset bypass select and a dead SPI
clock in test mode went unseen; no queued neighbour had a score with bit 14
set; no pulse's bound depended on the gap of the slot being judged; and no
run checked that a passed mark range empties before a new descriptor needs a
range.

The bench gained a test-mode window in the reset runs (release on the first
edge, an SPI read shifted on the link clock), neighbour pulses of 19,881 per
tick with a bound 13,192 under the limit, a slot-gap case whose bound is
1,798,200 against 1,398,200 with the wrong gap, and a fourth-range case.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - all modules
     - 26 of 30
     - 24
     - 29 (2 proved equivalent)
   * - control logic
     - 14 of 20
     - 14
     - 15 (1 proved equivalent)

Mutant 27, which inverts bit 26 of the lowest start value of the after-side
peak in ``u_lookahead``, changes no output: every real candidate, at least
about -2^32, replaces the start value of -2^33 either way. Control mutants
97, 102, 103, 106 and 109 still survive; 109 needs more queued neighbours
than rule 7 allows, and 106 a pulse whose veto rests on neighbour ticks after
it. The check took 155 s.
