Testbench at four lanes
=======================

The model and the testbench were fixed at 64 points, so no run had ever
elaborated ``LANES`` = 4. They are now one source for both builds: the
``LANES`` define (2 when the design JSON gives none, 4 in the derivative's
``build/sarmon4/design.json``) sets 32 x ``LANES`` points, nodes of 2 x
``LANES`` points, and the job lengths and timing bounds of the model, which
keep the release's values at two lanes. The pulse job's bound for "surely
still running" moved from 700 to 704 cycles at two lanes, which is slightly
stricter. The watchdog grows with the points, since loading 128 points takes
740,000 cycles against 600,000.

Identity (review case D1) is checked in ``spi_registers`` at both builds:
``CTRL.points`` reads 0 on the release and 128 on the derivative, and the
bench's host sequence reads it before its first coefficient write, refuses a
model of the wrong size (128 points on the release, 64 on the derivative)
with no further SPI access and the coefficient rows still zero, and then
loads a model of the right size.

Results
-------

Sign-off's checks of the sources, run with ``--only``: design and bench on
the sources of commit ``cceac41``, coverage and mutants on the same sources
before a last change to comments and to the first line that each run
prints:

.. list-table::
   :header-rows: 1

   * - Check
     - Release (``signoff/sarmon.toml``, two lanes)
     - Derivative (``signoff/sarmon4.toml``, four lanes)
   * - design, bench
     - 14 of 14, 16 of 16 passed
     - 14 of 14, 16 of 16 passed
   * - twelve runs in the compiled bench
     - 13.1 s
     - 15.8 s
   * - coverage, lines / branches
     - 99.885% / 99.763%
     - 99.884% / 99.640%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - survivors
     - 27, 97, 103, 109
     - 27, 97, 103, 109

The four-lane draw is the same 50 mutants, and the survivors are the
release's, for the reasons given in the closure run of the testbench; none
depends on the lane count. At four lanes one more branch is missed: the
``else`` arm of ``issue_now`` in ``scheduler.sv``, which a row of one beat
never takes.

The four-lane workload run printed::

    [0] workload: link clock 10.00 ns, SPI clock 40 ns, 4 lanes
    [567755] workload: coefficients of all 128 points loaded
    [739164] workload: 128 points scored in every tick, point 127 last with PROBE_SCORE 174722

and ``bench_tick_cycles`` 927 (1,068 at two lanes) and
``bench_latency_cycles`` 2,050, the same with seeds 2 and 3. A tick job
without a pulse settles in 921 cycles (1,057 at two lanes). All twelve runs
also pass in the four-state simulator at both builds.

That the four-lane copy was elaborated is also seen outside the bench: the
mutants check names ``build/sarmon4/src/rtl/`` in every mutant it draws, the
derivative's synthesis holds 16 multipliers' product registers
(``product_rr``, ``product_ii``, ``product_ri``, ``product_ir`` of lanes 0
to 3), and the equivalence reference of ``make equiv-sarmon4`` holds
``product_rr[3]``.

No fault was found at four lanes, so the derivative's patch carries no fix,
and nothing stands in the release's pending list under review case D4.

Not run: sign-off's gate-level simulation of the benches, which the whole
run of each configuration makes.
