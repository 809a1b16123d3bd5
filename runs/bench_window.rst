Memory windows under a descriptor stream
========================================

The memory windows are served only while the engine is stopped. A
descriptor that arrives on the link while ``run`` is 0 is rejected with
reason 1 and uses no memory, but the look-ahead unit is busy for a few
cycles while it checks it, so the engine does not count as stopped and a
window access in those cycles is refused. The register file issues a window
access to the memory one cycle after it takes the request. On the design as
frozen the memories were granted to the SPI side only while the engine was
stopped, so a request taken in the cycle before the look-ahead turned busy
was issued after the grant had gone back to the engine. A write never
reached the memory, a read returned stale data, and neither was refused.
``rtl/regs.sv`` now keeps the grant while a taken access waits to be
issued.

The run ``spi_registers`` now ends with this case, so the bench still has
twelve runs. It passes on the changed register file and fails on the frozen
one.

Test
----

After the limit checks the run clears ``run`` and reads ``STATUS`` until
bits 2, 3, 4, 8 and 9 all read 0. From then on every frame carries a
descriptor half, so one descriptor arrives every 64 cycles (4,867 in the
run). All of them start at the same tick, 400 ticks ahead, so their marks
stay in one range for the whole stream.

Under this stream the run writes 384 distinct words in random order: 96
coefficient, 96 bins, 32 sums, 16 headroom, 16 descriptor and 128 prediction
words, each with random data that differs from the old word. Each write is
started so that its request reaches the core one cycle later in the 64-cycle
period than the write before, which takes the writes six times through every
phase. Phase 0 is the edge that registers the last word of a descriptor, and
a request is counted 4 cycles after the SPI edge of bit 55 (bit 15 for a
read), as the reference model counts it. Every frame also starts at a random
point of the link clock period.

``EVENTS`` is read after every write. Its ``refused`` bit must agree with
bit 6 of the next status byte, and it is cleared when set. The words are
then read back in another random order, again through every phase. A read
that was refused, or that did not return the expected word, is repeated at
phase 40, between arrivals. If the repeated read gives the expected word,
the first read was wrong. If it gives the old word of a write that was not
refused, the write was lost. Either one fails the run.

After every 64 writes the run reads ``LAST_DESC``, which must show a valid
descriptor with reason 1, clears ``ALARM.reject`` and checks that the next
descriptor sets it again. The model checks the sequence number and the
``alarm`` pad in every cycle. At the end every descriptor must have arrived
and been rejected with reason 1, and ``LAST_DESC`` must show the last one.

The reference model predicts no refusal for a window access while ``run``
is 0 and no job runs, so the sweep frames are checked by the bench alone.
Every write that was carried out is still entered into the model.

Results
-------

.. list-table::
   :header-rows: 1

   * - Register file
     - Writes served
     - Writes refused
     - Writes lost
     - Reads served
     - Reads refused
     - Wrong reads
     - Verdict
   * - frozen (``c47163d``)
     - 372
     - 12
     - 6
     - 372
     - 12
     - 6
     - BENCH FAIL
   * - changed
     - 372
     - 12
     - 0
     - 372
     - 12
     - 0
     - BENCH PASS

On both register files the refused accesses came at phases 4 and 5. Every
lost write and every wrong read on the frozen one came at phase 3, the cycle
before, which the sweep hit six times for writes and six times for reads.
The figures were the same in Verilator, in Verilator from a random start
state (``+verilator+rand+reset+2``) and in the four-state simulator. With
seed 2 and a random start the frozen file lost 6 writes and gave 5 wrong
reads, and with seed 3 it lost 6 and gave 6. The changed file passed with
seeds 1, 2 and 3 from a random start, and in the four-state simulator from a
random start with seed 2. The frozen run ends with these lines::

   [468421] ERROR: write of f6e8b222 to 0x2ac4 at phase 3 was neither carried out nor refused; the word holds 00000000
   [468933] ERROR: write of 841759d1 to 0x1452 at phase 3 was neither carried out nor refused; the word holds 00000000
   [469445] ERROR: read of 0x1e05 at phase 3 returned 31caeee1, not refused; the word holds ca43e5c4
   ...
   [481305] spi_registers: writes refused at phases 4 5
   [481305] spi_registers: reads refused at phases 4 5
   [481305] spi_registers: window writes 372 served, 12 refused, 6 lost; reads 372 served, 12 refused, 6 wrong
   BENCH FAIL: spi_registers: 12 bench errors, 0 model mismatches, 0 timing conflicts

The changed one ends with::

   [475161] spi_registers: 4867 descriptors rejected with reason 1 while the windows were used
   [475161] spi_registers: writes refused at phases 4 5
   [475161] spi_registers: reads refused at phases 4 5
   [475161] spi_registers: window writes 372 served, 12 refused, 0 lost; reads 372 served, 12 refused, 0 wrong
   BENCH PASS

Run time
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``spi_registers``, simulated cycles
     - 160,036
     - 475,169
   * - ``spi_registers``, Verilator CPU (s)
     - 0.7
     - 3.2
   * - ``spi_registers``, four-state simulator wall (s)
     - not measured
     - 10.2
   * - all twelve runs, Verilator CPU (s)
     - 11.6
     - 14.0
   * - sign-off bench check, simulation time (s)
     - not measured
     - 16.8

The Verilator figures are from the bench target on an otherwise idle
machine, and the sign-off figure is the sum over its runs, four at a time.
The run's watchdog stops it at 600,000 cycles.

Sign-off
--------

``signoff run signoff/sarmon.toml -j 4 --only bench,coverage`` passed both
checks in 88 s, with SIGNOFF PARTIAL because the other checks were left
out::

   PASS  coverage     4 of 4 items passed, 87 s
   PASS  bench        16 of 16 items passed, 87 s

Coverage is as in the last whole run: 99.885% of lines (1,730 of 1,732) and
99.763% of branches (842 of 844). The same two branches of ``u_verdict``
stay unreached.

Not done
--------

The run accepts a refusal. An access whose request reaches the core at
phase 4 or 5 is refused, because the register file's stopped condition
includes the look-ahead unit's busy state, so 2 of the 64 phases are
refused even with nothing but descriptors on the link. ``STATUS.engine_busy``
comes from the same idle signal. A one-off read of ``STATUS`` at each of
phases 0 to 11, not kept in the bench, gave 0x000002A3 at phases 4 and 5 and
0x000000A3 at the others, so the bit reads 1 there although no job runs or
waits. A ``LIMIT`` write at those phases was not tried.

The gate-level and mutant checks were not run. Both repeat every run, and
``spi_registers`` now takes about four times as long. The reference model
prints two lines for each descriptor of the stream, so the run's log holds
about 9,800 lines.
