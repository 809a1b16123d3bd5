Raccoon-SARMON interface
========================

Raccoon-SARMON sits between an eight-channel waveform generator and its RF
amplifiers. It passes every link word from the west pads to the east pads after
a fixed delay, scores the link's vectors and announced pulses against up to 128
virtual observation points, and blanks the delayed stream before any tick or
pulse that would cross the SAR limit leaves the chip. This document gives what
you see at the pads and through the SPI port, and it is the reference for the
testbench. The design behind it is in the specification.

All times are in cycles of the core clock ``clk`` (100 MHz from ``link_clk``)
unless a unit is given. A bit range ``[h:l]`` counts from bit 0, the least
significant.

Pads
----

Every signal passes through one pad cell of the kit. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table:: West side (waveform generator)
   :header-rows: 1

   * - Pad
     - Direction
     - Function
   * - ``link_clk``
     - in
     - Link and core clock, 100 MHz (20 MHz during scan shift)
   * - ``link_frame``
     - in
     - High in slot 0 of every frame
   * - ``link_data[11:0]``
     - in
     - Link word, one per clock; scan inputs of chains 0 to 11 in test mode

.. list-table:: East side (amplifiers)
   :header-rows: 1

   * - Pad
     - Direction
     - Function
   * - ``tx_clk``
     - out
     - ``clk`` forwarded; east data changes after its rising edge
   * - ``tx_frame``
     - out
     - ``link_frame`` delayed by the pass-through latency
   * - ``tx_data[11:0]``
     - out
     - Delayed link word, or zero while blanked; scan outputs in test mode

.. list-table:: North side (host and test)
   :header-rows: 1

   * - Pad
     - Direction
     - Function
   * - ``spi_sclk``
     - in
     - SPI clock, at most 25 MHz, asynchronous to ``clk``
   * - ``spi_cs_n``
     - in
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - SPI data in
   * - ``spi_miso``
     - out
     - SPI data out
   * - ``rst_n``
     - in
     - Chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - Test mode; tie low in operation
   * - ``scan_en``
     - in
     - Scan shift enable; tie low in operation

.. list-table:: South side (system monitor)
   :header-rows: 1

   * - Pad
     - Direction
     - Function
   * - ``veto_n``
     - out
     - Low while the veto is latched
   * - ``alarm``
     - out
     - High while any bit of ``ALARM`` is set
   * - ``ready``
     - out
     - High while the engine scores ticks
   * - ``tick``
     - out
     - High for one flag period when a tick's verdict settles
   * - ``bist_done``
     - out
     - High once a memory self-test has finished
   * - ``bist_fail``
     - out
     - High if the last memory self-test found a fault

The six VDD and six VSS pads feed the core, and the eight IOVDD and eight IOVSS
pads feed the pad ring. West and east each hold one VDD, one VSS, two IOVDD
and two IOVSS pads, and north and south two of each.

The south flags are registered on ``clk`` and change only on every second
rising edge, so each value is held for at least two cycles. The phase is set
once after ``rst_n`` by the first ``link_frame`` (slot 0 is even) and is not
changed by ``core_reset`` or framing errors. The system samples the flags with
a 50 MHz clock that rises with ``link_clk`` at the start of even link slots.

Link
----

Frame
~~~~~

A frame is 32 word slots, one word per rising edge of ``link_clk``.
``link_frame`` is high in slot 0 and low in every other slot.

.. list-table::
   :header-rows: 1

   * - Slots
     - Content
   * - 0 to 15
     - Vector: channel c sends I in slot 2c and Q in slot 2c+1, 12-bit two's
       complement
   * - 16 to 29
     - Descriptor words, or idle words
   * - 30
     - CRC bits [15:8] in word bits [7:0]; word bits [11:8] are zero
   * - 31
     - CRC bits [7:0] in word bits [7:0]; word bits [11:8] are zero

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection
and no final inversion, computed over the 360 bits of slots 0 to 29, each
word's bit 11 first. A frame passes its check when slots 30 and 31 carry this
CRC exactly, the upper four bits of both included.

The receiver synchronizes on the first ``link_frame`` after reset. From then
on, every 32nd word must carry ``link_frame`` and no other word may. A marker
in the wrong slot, or a missing one, sets ``ALARM.frame``. A marker in the
wrong slot starts a new frame at once, and the cut frame counts as failing its
CRC. After a missing marker the receiver waits for the next ``link_frame``.

Ticks
~~~~~

Frames are numbered from 0, the first frame received after reset, counting
only frames that begin with ``link_frame``. Frame numbers 0, 64, 128 and so on
open a tick, which lasts 64 frames (2,048 cycles in normal traffic).
Ticks are numbered from 0 by a 16-bit counter that wraps (``TICK``). The
opening frame's vector is the one that is scored for the whole tick, and the
tick opens on the cycle after that vector's last word (slot 15) is registered.

If the opening frame fails its CRC, the tick is still scored but its verdict is
crossing, and ``ALARM.crc`` is set. An opening frame that is cut before slot 15
opens its tick at the cut, with a crossing verdict. Any other frame that fails its CRC sets
``ALARM.crc`` and its descriptor words are dropped.

Descriptors
~~~~~~~~~~~

A pulse descriptor takes the descriptor slots of two consecutive frames. The
first word of each frame's descriptor slots (slot 16) is a header.

.. list-table:: Header word (slot 16)
   :header-rows: 1

   * - Bits
     - Meaning
   * - [11:8]
     - 0: idle frame, no descriptor words; 1: first half; 2: second half;
       other values: idle
   * - [7:0]
     - Sequence number, the same in both halves

.. list-table:: Descriptor words
   :header-rows: 1

   * - Frame and slots
     - Content
   * - first half, slots 17 to 29
     - Amplitude words 0 to 12
   * - second half, slots 17 to 19
     - Amplitude words 13 to 15
   * - second half, slot 20
     - Start offset: the pulse starts this many ticks after the tick in which
       the descriptor arrives (unsigned)
   * - second half, slot 21
     - Duration in ticks (unsigned)
   * - second half, slots 22 to 29
     - Zero (not checked)

Amplitude word 2c is the I part and word 2c+1 the Q part of channel c, in the
same format as a vector. A descriptor arrives when its second half passes its
CRC, in the tick that holds that frame's slot 31. The second half must follow
its first half directly with the same sequence number. A second half without
that, or a first half that is not followed by its second half, is dropped
without an alarm, and a half that fails its CRC is dropped with ``ALARM.crc``.

A descriptor that arrives is either queued, rejected or vetoed. The rules are
checked in the order of the reason codes below, and the first that fails gives
the reason. Let ``a`` be the arrival tick, ``S = a + offset`` the start tick,
``D`` the duration and ``E = S + D - 1`` the end tick.

.. list-table:: Descriptor outcomes
   :header-rows: 1

   * - Reason
     - Rule broken
     - Outcome
   * - 1
     - The engine is not scoring (``ready`` low)
     - rejected
   * - 2
     - ``D`` is zero
     - rejected
   * - 3
     - The start offset is below 2
     - rejected
   * - 4
     - Another descriptor, rejected or not, has already arrived in tick
       ``a``
     - rejected
   * - 5
     - Ticks ``S`` to ``E`` overlap a queued pulse
     - rejected
   * - 6
     - Eight pulses are queued
     - rejected
   * - 7
     - More than four queued pulses have a tick within 15 ticks before ``S``
       or after ``E``
     - rejected
   * - 8
     - The pulse would cross the limit at some point
     - vetoed
   * - 0
     - none
     - queued

A rejected descriptor sets ``ALARM.reject``. A rejected or vetoed descriptor
latches the veto and marks ticks ``S`` to ``E`` (``S`` alone if ``D`` is zero),
which are then blanked (see Pass-through and blanking). A descriptor that
passes rules 1 to 7 takes the lowest free of eight slots at once, and counts as queued for
the rules of later descriptors while its pulse job waits or runs; the job then
queues it, or vetoes it and frees the slot. A queued pulse keeps its slot
until tick ``E`` has ended. ``LAST_DESC`` reports the sequence number and
reason of the latest descriptor to arrive (reason 15 while its job waits or
runs), and ``QUEUE`` the occupied slots. The veto and marks of a descriptor
take effect before the first word of its start tick reaches the blanking
stage whenever the start offset is 2 or more (at least 4,080 cycles after
arrival); a pulse job alone takes about 2,000 to 2,600 cycles, and one that
waits behind another up to about 3,900. The pulse check and its timing are given in the
specification (Pulse look-ahead).

Pass-through and blanking
~~~~~~~~~~~~~~~~~~~~~~~~~

Every word and its frame marker leave on ``tx_data`` and ``tx_frame``
exactly 2,050 rising edges after the edge that registers them at the west
input. The latency never changes while the core is out of reset, and it
applies to the frame marker even while the data is blanked.

While blanked, ``tx_data`` is zero and ``tx_frame`` still carries the marker.
Blanking is decided for whole ticks, on the first word of each tick's opening
frame as it reaches the blanking stage, and holds for the 2,048 words of that
tick. A tick is blanked when any of these holds:

- it was not scored: it opened while ``run`` was 0, during a reset, before
  the clear sequence ended, or while the previous tick's job still ran
  (hold);
- fewer than 16 ticks have reached the blanking stage since the last reset
  ended or ``run`` was last set (hold);
- its verdict is crossing, or its verdict had not settled (``ALARM.late``)
  (mark);
- it lies in the tick range of a rejected or vetoed descriptor (mark);
- the veto is latched (veto).

A marked tick latches the veto again when it reaches the blanking stage, so a
veto clear that is written before a marked tick leaves does not release it.
Once the veto is cleared, the stream is released at the start of the next tick
that is neither marked nor held. A tick's decision holds from its first word
to the first word of the next tick, and words before the first tick after a
reset are blanked.

During a reset, and until the delay line holds 2,050 words written after it,
``tx_data`` and ``tx_frame`` are both low.

Flags
-----

.. list-table::
   :header-rows: 1

   * - Flag
     - Set
     - Cleared
   * - ``veto_n`` low
     - A crossing tick, a rejected or vetoed descriptor, a marked tick at the
       blanking stage, a late verdict, any reset, the end of a memory
       self-test
     - A write of 1 to ``VETO_CLEAR`` bit 0, when no setting event comes in
       the same cycle
   * - ``alarm`` high
     - Any ``ALARM`` bit set
     - All ``ALARM`` bits cleared
   * - ``ready`` high
     - ``run`` is 1, the core is out of reset, no self-test runs and the clear
       sequence has ended
     - Otherwise
   * - ``tick`` high
     - A scored tick's verdict settles; high for exactly one flag period (2
       cycles)
     - After one flag period
   * - ``bist_done`` high
     - A memory self-test ends
     - A self-test starts, or ``rst_n``
   * - ``bist_fail`` high
     - The running or last self-test has found a fault in some memory (it
       rises when the first miscompare is seen)
     - A self-test starts, or ``rst_n``

SPI port
--------

The port is an SPI mode 0 slave. A frame starts when ``spi_cs_n`` falls and
carries 56 bits, most significant first, with ``spi_mosi`` sampled on each
rising edge of ``spi_sclk``.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Content
   * - 0
     - 1 for a read, 0 for a write
   * - 1 to 15
     - Word address [14:0]
   * - 16 to 23
     - Dummy; ``spi_miso`` carries the status byte of the previous frame
   * - 24 to 55
     - Data [31:0]: write data on ``spi_mosi``, read data on ``spi_miso``

``spi_miso`` changes after each rising edge of ``spi_sclk`` and is sampled by
the host on the next rising edge. Bit j of the frame on ``spi_miso`` is
launched by the rising edge of bit j-1, and bits 0 to 15 are low. The status
byte holds bit 7 = 1, bit 6 = the previous frame's access was refused, and
bits 5 to 0 zero; after ``rst_n`` it is 0x80. ``spi_miso`` is driven at all
times, so it needs a MISO line of its own.
A read takes effect after bit 15 and a write after bit 55. A frame cut short
by ``spi_cs_n`` rising performs no write. ``spi_cs_n`` must stay high for at
least two ``spi_sclk`` periods (80 ns at 25 MHz) between frames, and
``link_clk`` must run during SPI traffic.

An access that the chip refuses writes nothing, reads zero, sets the refused
bit of the next status byte and sets ``EVENTS.refused``. A refused self-test
start is not a refused access: it sets ``EVENTS.bist_refused`` alone, and the
rest of its write takes effect.

Registers
---------

All registers are 32 bits. Bits not listed read zero and ignore writes.
Addresses that are neither registers nor memory windows read zero and ignore
writes without refusal. Registers marked core are in the core datapath and are
refused while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - read
     - [31:0] 0x5341_524D
   * - 0x0001
     - ``CTRL``
     - read, write
     - [0] ``run`` (reset 0); [1] ``core_reset`` (reset 0); [2] ``bist_start``
       (write 1 to start, reads 0)
   * - 0x0002
     - ``STATUS``
     - read
     - [0] veto latched; [1] alarm; [2] ready; [3] clear sequence running;
       [4] self-test running; [5] ``bist_done``; [6] ``bist_fail``;
       [7] east data blanked now; [8] core in reset; [9] engine busy (a
       tick or pulse job runs or waits)
   * - 0x0003
     - ``VETO_CLEAR``
     - write
     - [0] write 1 to clear the veto latch
   * - 0x0004
     - ``ALARM``
     - read, write 1 to clear
     - [0] ``crc``; [1] ``frame``; [2] ``reject``; [3] ``dominance``;
       [4] ``late``
   * - 0x0005
     - ``LIMIT``
     - read, write while stopped
     - [27:0] SAR limit L of every point (reset 0)
   * - 0x0006
     - ``TICK`` (core)
     - read
     - [15:0] number of the latest opened tick
   * - 0x0007
     - ``WORST_TICK`` (core)
     - read, write any value to clear
     - [11:0] most cycles from a tick's opening to its verdict settling
   * - 0x0008
     - ``QUEUE`` (core)
     - read
     - [7:0] occupied pulse slots
   * - 0x0009
     - ``LAST_DESC`` (core)
     - read
     - [7:0] sequence number; [11:8] reason (0 queued, 1 to 8 as above);
       [31] valid
   * - 0x000A
     - ``BIST``
     - read
     - [7:0] fault per memory; [8] done; [9] running
   * - 0x000B
     - ``EVENTS``
     - read, write 1 to clear
     - [0] ``refused``; [1] ``bist_refused``
   * - 0x000C
     - ``EARLY`` (core)
     - read
     - [15:0] ticks whose verdict settled early (saturates)
   * - 0x000D
     - ``PROBE_POINT``
     - read, write
     - [6:0] point whose results ``PROBE_SUM`` and ``PROBE_SCORE`` show,
       from the next tick that scores it
   * - 0x000E
     - ``PROBE_SUM`` (core)
     - read
     - [31:0] that point's window sum after the latest tick
   * - 0x000F
     - ``PROBE_SCORE`` (core)
     - read
     - [31:0] that point's latest tick score, before saturation

The fault bits of ``BIST`` and the ``BIST`` status are in memory order
``u_delay``, ``u_coef_a``, ``u_coef_b``, ``u_headroom``, ``u_bins``,
``u_sums``, ``u_desc``, ``u_pred`` from bit 0.

Memory windows
--------------

The memories can be read and written through windows while the engine is
stopped: ``run`` is 0, no tick or pulse job runs or waits, the core is out of
reset, and neither the clear sequence nor a self-test is running. Any other
window access, and a ``LIMIT`` write at such a time, is refused. The clear
sequence at the next start zeroes ``u_bins``, ``u_sums``, ``u_pred`` and
``u_headroom``, so their windows serve reading and the test of the access
path. A 64-bit entry
takes two addresses, the lower for bits [31:0].

.. list-table::
   :header-rows: 1

   * - Addresses
     - Memory
     - Address of entry e
   * - 0x1000 to 0x1FFF
     - ``u_coef_a`` and ``u_coef_b``, one coefficient row r in four words
     - 0x1000 + 4r + w: w = 0 and 1 ``u_coef_a`` [31:0] and [63:32], w = 2
       ``u_coef_b`` [31:0], w = 3 reads zero
   * - 0x2000 to 0x27FF
     - ``u_bins``
     - 0x2000 + 2e + half
   * - 0x2800 to 0x29FF
     - ``u_sums``
     - 0x2800 + 2e + half
   * - 0x2A00 to 0x2A7F
     - ``u_headroom``
     - 0x2A00 + 2e + half
   * - 0x2A80 to 0x2AFF
     - ``u_desc``
     - 0x2A80 + 2e + half
   * - 0x2C00 to 0x2FFF
     - ``u_pred``
     - 0x2C00 + e

Coefficient rows
~~~~~~~~~~~~~~~~

A row holds four complex coefficients (lanes 0 to 3), each 24 bits with the
real part in bits [11:0] and the imaginary part in bits [23:12], both 12-bit
two's complement. ``u_coef_a`` [23:0] is lane 0, [47:24] lane 1 and [63:48]
bits [15:0] of lane 2; ``u_coef_b`` [7:0] is bits [23:16] of lane 2 and
[31:8] lane 3. Half h of a column holds channels 4h to 4h+3, lane i being
channel 4h+i.

.. list-table::
   :header-rows: 1

   * - Rows
     - Content
   * - 6p + 2k + h
     - point p (0 to 127), column k (0 to 2)
   * - 768 + 8n + 2k + h
     - dominating factor of node n (0 to 15), column k (0 to 3)
   * - 896 + 2k + h
     - dominating factor of the root, column k (0 to 3)
   * - 904 to 1023
     - unused

Node n covers points 8n to 8n+7, and the root covers every point. Write each
column as the conjugate of the Cholesky column, since the chip multiplies
without conjugation. A node's factor must dominate its members in the chip's
arithmetic, rounding included: for every vector, its score must be at least
each member's, so allow a margin of a few LSB per column. A factor that does
not is found when a member crosses in a tick that had settled early, which
sets ``ALARM.dominance``.

This chip is built with two lanes (``LANES`` = 2), so it supports points 0
to 63, and node n covers points 4n to 4n+3. Rows of points 64 to 127 are
unused. A build with four lanes supports all 128 points with the same row
layout.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n`` low
     - Everything: registers (``run`` and ``core_reset`` to 0), SPI port,
       core datapath, self-test results; latches the veto
     - Memory contents (the clear sequence follows)
     - 3 cycles of ``link_clk``
   * - ``CTRL.core_reset`` = 1
     - Core datapath: link receiver, delay line, engine, pulse queue, verdict;
       latches the veto
     - Registers, SPI port, memory contents until the clear sequence
     - one write; the core stays in reset 2 cycles after the write that
       clears it
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - A request already completed (a write after bit 55 is still carried
       out)
     - 2 ``spi_sclk`` periods

``rst_n`` asserts at once and releases into the ``clk`` domain through a
two-stage synchronizer, and the core datapath through a second one, so the
registers leave reset on the second rising edge of ``link_clk`` after
``rst_n`` rises and the core datapath on the fourth. While the core is in reset, link words are ignored,
the east pads are low, descriptors are lost, and SPI accesses to core
registers and memory windows are refused. The link receiver accepts the word
registered on the first rising edge after the core leaves reset. After
``rst_n``, the SPI port ignores a frame that began while ``rst_n`` was low,
until ``spi_cs_n`` has been high.

When the core leaves reset, and whenever ``run`` is set, a clear sequence
writes zero to every entry of ``u_bins``, ``u_sums``, ``u_pred`` and
``u_headroom`` (1,024 cycles), and the pulse queue starts empty. The east data
stays blanked for at least 16 ticks, so that nothing sent before the reset or
the stop can share a window with what follows it.

Memory self-test
----------------

A write of 1 to ``CTRL.bist_start`` starts March C- on all eight memories if
``core_reset`` is 1 both before and after that write and no self-test is
running. Otherwise it
is refused and sets ``EVENTS.bist_refused``. While a self-test runs, writes to
``run`` and ``core_reset`` are ignored. The test takes 10,240 cycles plus a few, leaves
every memory at zero, sets ``bist_done`` and the fault bits, clears ``run`` and
latches the veto. You must reload the coefficients, set ``run`` and clear the
veto before the chip passes a tick again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI window access while the engine runs
     - Refused; the engine is never disturbed
   * - A tick opens while a pulse job runs
     - The pulse job stops at the end of its current point, the tick job
       runs, and the pulse job then resumes
   * - A descriptor arrives while a tick job runs or waits
     - Its rules are checked at once; its pulse job runs after the tick job
   * - Two descriptors in one tick
     - The second is rejected (reason 4)
   * - A descriptor with eight pulses queued
     - Rejected (reason 6)
   * - Veto clear and a setting event in the same cycle
     - The veto stays latched
   * - ``ALARM`` or ``EVENTS`` clear and a setting event in the same cycle
     - The bit stays set
   * - ``WORST_TICK`` clear and a verdict in the same cycle
     - The register takes the new verdict's cycle count
   * - Self-test start while the engine runs
     - Refused (``EVENTS.bist_refused``)
   * - SPI window access during a self-test
     - Refused
   * - ``core_reset`` set during an SPI access to a core register
     - The access is refused; the SPI frame completes normally
   * - ``rst_n`` during an SPI frame
     - The frame is lost; raise ``spi_cs_n`` before the next
   * - ``core_reset`` or ``rst_n`` during a link frame
     - Words during reset are ignored; the receiver synchronizes again on
       the next ``link_frame``
   * - ``run`` cleared while a job runs or waits
     - The jobs finish; ticks that open afterwards are not scored; window
       accesses are refused until the engine is idle (``STATUS`` bit 9)
   * - ``run`` set in the middle of a tick
     - The clear sequence runs; that tick stays unscored and blanked, and
       scoring starts at the first tick that opens after the clear
   * - ``LIMIT`` write while ``run`` is 1 or a job runs
     - Refused
   * - A tick opens while the previous tick's job still runs or waits (a
       link whose frame markers come early, so that ticks are shorter than
       2,048 cycles)
     - The running tick's verdict is crossing, and the new tick is not scored
       and is blanked
   * - A descriptor arrives while an earlier one waits for its job
     - The earlier one counts as queued for rules 5 to 7; jobs run in arrival
       order
   * - ``bist_start`` written in the same write that sets or clears
       ``core_reset``
     - Refused (``EVENTS.bist_refused``); the rest of the write takes effect

Test mode
---------

With ``test_mode`` high the SPI registers run on ``clk``, both reset
synchronizers are bypassed (the registers and the core datapath leave reset
at once when ``rst_n`` rises, and the link receiver takes the word of the
first rising edge after it), an SPI frame shifted on ``link_clk`` is served
as in operation, and the twelve scan chains shift in on
``link_data[11:0]`` and out on ``tx_data[11:0]`` while ``scan_en`` is high.
Hold both low in operation.

In test mode, too, the SPI port ignores a frame that began while ``rst_n``
was low. A frame is served only if ``spi_cs_n`` was high on at least one
rising edge of ``link_clk`` after ``rst_n`` rose and before the frame began.

During scan shift, hold ``rst_n`` high and ``spi_cs_n`` low. The chip
select high resets the SPI frame registers asynchronously in test mode as in
operation, and those registers lie in the chains, so a high ``spi_cs_n``
clears the bits that pass through them. Each chain is 526 or 527 flops long,
from the ``link_data`` pad of its number to the ``tx_data`` pad of the same
number, and a bit appears on ``tx_data`` after exactly the chain's length in
shift clocks.
