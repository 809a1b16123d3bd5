Scan capture: macro writes during the shift
===========================================

The scan capture check of the derivative's first-pass netlist
(``sim-capture-sarmon4``, four random patterns, seed 20261) failed in its
reference run without delays::

    capture: ERROR: pattern 3, chain 5, flop 412 (\u_core/u_headroom/rdata[4]$_DFF_P_): the reference captured x
    capture: ERROR: pattern 3, chain 5, flop 256 (\u_core/u_headroom/rdata[0]$_DFF_P_): the reference captured x
    capture: 26766 bits recorded in 4 patterns, 0 wrong, 2 unknown in the reference, 5575 changed by the capture

Trace
-----

A monitor on the ``u_headroom`` macro's port showed where the unknown bits
came from. In test mode the macros' functional ports stayed live while the
chains shifted, so every shift cycle in which the passing chain state gave
``A_MEN`` and ``A_WEN`` high was a write. During the first load after the
reset, the data flops, which have no reset, hold unknown values until known
bits reach them along the chain. That first monitor was not kept, and the
first-pass netlist is no longer built, so its figures (first load from 0.56
to 28.5 us) stand only as a diagnostic record:

.. list-table::
   :header-rows: 1

   * - ``u_headroom``, first load
     - First-pass netlist
     - With the request hold
   * - enabled writes
     - 69
     - 0 (1 in the first capture cycle, from known bits)
   * - of them with unknown data under the bit mask
     - 51
     - 0
   * - words holding unknown bits at the load's end
     - 29 of 64 (151 bits)
     - 0

The monitor is now an option of the capture bench (``+macro_writes``), and
``make capture-macro-writes`` runs it on the netlists of release 1.1 (which
has the same fault), release 2.1 (the scan hold ECO) and the derivative,
with the capture run's seed (20261) and with the first-load run's (seed 1).
It watches every macro port behind the model's self-test multiplexer from
the test-mode reset to the first capture (114.76 to 141.21 us; 142.76 us on
the derivative, whose longest chain is longer) and reads each array there.
On the working build of the release 2.1 commit:

.. list-table::
   :header-rows: 1

   * - First load, all eight macros (``u_headroom``)
     - Release 1.1, seed 20261
     - Release 1.1, seed 1
     - Release 2.1 and derivative, both seeds
   * - enabled writes
     - 205 (68)
     - 225 (71)
     - 0 (0)
   * - of them with unknown data under the bit mask
     - 101 (51)
     - 115 (55)
     - 0 (0)
   * - of them to an unknown address
     - 80 (36)
     - 83 (38)
     - 0 (0)
   * - clock edges with an unknown request or write enable
     - 1,426 (245)
     - 1,457 (248)
     - 0 (0)
   * - words holding unknown bits at the load's end
     - 12 words, 105 bits (2 words, 5 bits)
     - 18 words, 153 bits (1 word, 5 bits)
     - 0 (0)

The kit's model skips a write to an unknown address and one whose enables
are unknown, either of which can change a word on silicon, so the unknown
words are a lower bound. With seed 1 the words left unknown include three
of ``u_desc``, and pattern 0's capture reads 23 unknown bits from them
(``sim-capture-first-load-eco``).

In the shifts of the later loads the port read such words into the macro's
read register, and the capture of pattern 3 took bits 0 and 4 of it into
``rdata``. The guess of the first-pass record, a partial bit mask, is
dropped: the mask was known, the write data was not. On silicon the unknown
bits would be the flops' power-up state, so the expected response of any
pattern that reads such a word is not predictable, and a tester would fail
good parts on it.

Fix
---

``eco/macro_shift_hold.patch`` (first kept in ``sarmon4/``) gates each macro's functional request
with ``~scan_en`` in the five memory wrappers. The macros are then accessed
only in capture cycles, from a fully loaded pattern. In functional operation
``scan_en`` is low, and in the ``shift`` mode the requests are constant, so
the change adds no timed path. Holding the requests off in all of test mode
was not chosen, because the capture cycles' accesses observe the macros'
read paths. A known background before the patterns is still needed for
silicon, since the macros power up unknown; that is the capture procedure
below.

Capture procedure
-----------------

The bench had made the macro contents known by writing the models' arrays
and read registers after the reset, which a tester cannot do. It now runs
what a tester runs. With ``test_mode`` low it resets the chip, starts March
C- through the SPI port at 100 MHz and checks the result as the self-test
run does. March C- ends with a read of zero at every address, so every word
then holds zero and every read register a known word (``u_delay``'s port A
holds all ones, the others zero). With ``link_clk`` and ``spi_sclk`` low it
raises ``test_mode`` and ``scan_en``, drops ``spi_cs_n``, resets through the
test-mode bypass and applies the same patterns at 20 MHz as before. The
self-test runs at 100 MHz because at 20 MHz a register read is answered
only one ``spi_sclk`` period before the frame needs the data. Every SPI
frame begins at a falling edge of ``link_clk``: begun just after a rising
edge, on the first-pass netlist with the capture mode's SDF (which keeps
every scan-data check, as all flops share one clock in that mode), the same
run gave 432 timing-check violations at the slow corner and 294 at the
fast, on the scan-data pins fed from the SPI clock
(``runs/netlist_bist_crossing.rst``).

``make sim-capture-first-load`` is a directed run of the same bench with
seed 1: its first load writes word 0 of ``u_desc`` and its pattern 0 reads
it in the capture.

Release 1.1
-----------

Release 1.1 has the same fault. Its memory wrappers are the frozen RTL's,
whose requests stay live while the chains shift. On its delivered netlist
the standard run (seed 20261) happens to read no such word and passes, but
the directed run does not. At shift edge 266 of 527 of the first load
(128,135 ns) ``u_desc`` word 0 is written with the full mask and takes 23
unknown bits, shift edge 526 reads it, and pattern 0's capture takes all 23
bits into ``u_desc``'s read register::

    CAPTURE FAIL, 23 unknown bits in the reference (pattern 0, u_desc/rdata, chains 4 and 5)

The kit's model also ignores accesses with an unknown enable or address,
which the first load makes many of, so on silicon more words could take
unknown bits than the counts show. The directed run stays in the release's
own checks as a failing run and stands in ``signoff/pending`` under
``sarmon`` and ``sarmon_eco``. The fix for the release would be a second
functional ECO on its database: nine two-input gates in front of the nine
request pins, from spare cells, with ``scan_en`` taken from the nets that
already reach each wrapper's clock gate. It is not made yet. Until it is, a
tester must mask the captured bits of the wrappers' read registers on
release 1.x, as the integration notes say.

.. list-table::
   :header-rows: 1

   * - Run (new bench)
     - Release 1.1
     - First-pass derivative
     - Derivative with the hold
   * - ``sim-capture`` (seed 20261)
     - pass
     - fail, 10 unknown bits (``u_desc``)
     - pass
   * - ``sim-capture-first-load`` (seed 1)
     - fail, 23 unknown bits
     - fail, 6 unknown bits (``u_sums``)
     - pass
   * - ``sim-capture-sdf-slow``, ``-fast``
     - pass, no violation
     - every bit matches, failed on the reference's unknowns
     - pass, no violation
   * - ``sim-capture-late-leaf-sdf``
     - fails as planted
     - not judged
     - see below

With the old bench, which fills the macro models hierarchically after the
reset, the fixed netlist's reference had no unknown bit in 4 and in 40
patterns, against 2 in 4 and 2 in 40 on the first-pass netlist.

After the change, the placed netlist was proved equal to the four-lane RTL
with scan and test mode held low, the bench at four lanes gave the freeze's
figures (tick 927, latency 2,050, coverage 99.884% and 99.640%, mutants 29 of
30 and 17 of 20), and the layout was run again from synthesis.
