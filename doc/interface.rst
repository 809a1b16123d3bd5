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

The south flags are registered on ``clk``. They change only on the rising
edge of ``link_clk`` that registers the marker of the first frame after
``rst_n`` (slot 0) and on every second edge after it, so each value is held
for at least two cycles. Your 50 MHz sampling clock must rise on these edges,
so that each sample takes the value launched one flag period before. The
phase stays as set when ``core_reset``, a framing error or a misplaced marker
moves the slots.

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
opens its tick at the cut, with a crossing verdict. The tick counts as scored,
and its scores, made from an incomplete vector, are not defined. Any other
frame that fails its CRC sets ``ALARM.crc`` and its descriptor words are
dropped.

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
runs), and ``QUEUE`` the occupied slots. Rules 1 to 7 are checked within
about 32 cycles of the descriptor's arrival, and ``LAST_DESC``, ``QUEUE``,
``ALARM.reject`` and the veto of a rejected descriptor change at that
decision. The veto and marks of a descriptor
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
  the clear sequence ended, or while an earlier tick's job still ran or
  waited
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
       cycles). A scored tick whose verdict entry was taken by another
       tick's mark before it settled gives no pulse.
     - After one flag period
   * - ``bist_done`` high
     - A memory self-test ends
     - A self-test starts, or ``rst_n``
   * - ``bist_fail`` high
     - The running or last self-test has found a fault in some memory (it
       rises when the first miscompare is seen)
     - A self-test starts, or ``rst_n``

Each flag follows its state on the next flag edge, within two cycles, so
``tick`` rises within two cycles of the verdict settling.

SPI port
--------

The port is an SPI mode 0 slave. ``spi_sclk`` idles low, and ``spi_mosi`` is
sampled on each rising edge of ``spi_sclk``. A frame starts when
``spi_cs_n`` falls and carries 56 bits, most significant first.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Content
   * - 0
     - 1 for a read, 0 for a write
   * - 1 to 15
     - Word address [14:0]
   * - 16 to 23
     - Dummy; ``spi_miso`` carries the status byte
   * - 24 to 55
     - Data [31:0]: write data on ``spi_mosi``, read data on ``spi_miso``

``spi_miso`` changes after each rising edge of ``spi_sclk`` and is sampled by
the host on the next rising edge. Bit j of the frame on ``spi_miso`` is
launched by the rising edge of bit j-1, and bits 0 to 15 are low.
``spi_miso`` is driven at all times, so it needs a MISO line of its own. Bits
clocked after bit 55 are ignored.

.. list-table:: Status byte (frame bits 16 to 23)
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7
     - Always 1
   * - 6
     - The access of the previous frame was refused
   * - 5 to 0
     - Zero

The first status byte after ``rst_n`` is 0x80. After a frame that was cut
short, bit 6 of the next status byte is not defined.

A read takes effect after bit 15 and a write after bit 55. The chip acts on
the request on the fourth or fifth rising edge of ``link_clk`` after the
rising edge of ``spi_sclk`` that clocks that bit. No read has a side
effect. A frame cut short by ``spi_cs_n`` rising before bit 55 performs no
write, and a write whose bit 55 has been clocked is carried out even if
``spi_cs_n`` rises at once. ``spi_cs_n`` must stay high for at least two
``spi_sclk`` periods (80 ns at 25 MHz) between frames. Every request is
served on ``clk``, so ``link_clk`` must run during SPI traffic.

An access that the chip refuses writes nothing, reads zero, sets bit 6 of the
next status byte and sets ``EVENTS.refused``. Each register and memory window
below gives when it is refused. A refused self-test start is not a refused
access (see ``CTRL``).

Registers
---------

The registers are 32 bits wide, at word addresses 0x0000 to 0x000F. Bits that
are not listed read zero and ignore writes. A write to a read-only register
changes nothing. Addresses that are neither registers nor memory windows
(0x0010 to 0x0FFF, 0x2B00 to 0x2BFF and 0x3000 to 0x7FFF) read zero and
ignore writes, without refusal.

The core registers (marked core) belong to the core datapath. Both ``rst_n`` and
``core_reset`` reset them, and every access to them, read or write, is
refused while ``STATUS.core_in_reset`` is 1. The other registers are reset by
``rst_n`` alone and keep their values through ``core_reset``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset by
     - Refused
   * - 0x0000
     - ``ID``
     - read
     - none
     - never
   * - 0x0001
     - ``CTRL``
     - read, write
     - ``rst_n``
     - never
   * - 0x0002
     - ``STATUS``
     - read
     - see fields
     - never
   * - 0x0003
     - ``VETO_CLEAR``
     - write
     - none
     - never
   * - 0x0004
     - ``ALARM``
     - read, write 1 to clear
     - ``rst_n``
     - never
   * - 0x0005
     - ``LIMIT``
     - read, write
     - ``rst_n``
     - a write unless the engine is stopped
   * - 0x0006
     - ``TICK``
     - read
     - both (core)
     - in core reset
   * - 0x0007
     - ``WORST_TICK``
     - read, write to clear
     - both (core)
     - in core reset
   * - 0x0008
     - ``QUEUE``
     - read
     - both (core)
     - in core reset
   * - 0x0009
     - ``LAST_DESC``
     - read
     - both (core)
     - in core reset
   * - 0x000A
     - ``BIST``
     - read
     - ``rst_n``
     - never
   * - 0x000B
     - ``EVENTS``
     - read, write 1 to clear
     - ``rst_n``
     - never
   * - 0x000C
     - ``EARLY``
     - read
     - both (core)
     - in core reset
   * - 0x000D
     - ``PROBE_POINT``
     - read, write
     - ``rst_n``
     - never
   * - 0x000E
     - ``PROBE_SUM``
     - read
     - both (core)
     - in core reset
   * - 0x000F
     - ``PROBE_SCORE``
     - read
     - both (core)
     - in core reset

The Reset column of the field tables gives the value after either reset that
resets the register. When the engine counts as stopped is given in Memory
windows.

ID (0x0000)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [31:0]
     - ``id``
     - read
     - 0x5341_524D
     - Chip identity (ASCII "SARM"), a constant

CTRL (0x0001)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [0]
     - ``run``
     - read, write
     - 0
     - 1 lets the engine score ticks. A write that changes it from 0 to 1
       starts a clear sequence and the 16-tick hold (see Resets), and
       ``ready`` rises when the clear ends. A write that clears it stops
       scoring from the next tick, while jobs that run or wait finish. The
       end of a self-test clears it.
   * - [1]
     - ``core_reset``
     - read, write
     - 0
     - 1 holds the core datapath in reset (see Resets)
   * - [2]
     - ``bist_start``
     - write 1 to start
     - reads 0
     - A write of 1 starts the memory self-test if ``core_reset`` is 1
       before the write, the same write keeps it 1, and no self-test runs.
       Otherwise the start is refused and sets ``EVENTS.bist_refused``, but
       the access itself is not refused. A write of 0 does nothing.
   * - [31:24]
     - ``points``
     - read
     - 0 or 128
     - Points that the chip supports: 128 on the four-lane build
       (``sarmon4``). Release 1.x reads 0 here and supports 64 points.
       Writes are ignored.

The fields of one write take effect in the same cycle, whether or not its
self-test start is refused. While a self-test runs (``BIST.running``), writes
to ``run`` and ``core_reset`` are ignored.

STATUS (0x0002)
~~~~~~~~~~~~~~~

Every bit is read-only, and all are sampled in the same cycle. The After
``rst_n`` column gives what you read once the core datapath has left
``rst_n``, 4 cycles after it rises.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - After ``rst_n``
     - In core reset
     - Meaning
   * - [0]
     - ``veto``
     - 1
     - 1
     - The veto is latched (``veto_n`` shows it inverted)
   * - [1]
     - ``alarm``
     - 0
     - unchanged
     - Any bit of ``ALARM`` is set
   * - [2]
     - ``ready``
     - 0
     - 0
     - The level that the ``ready`` pad shows: ``run`` is 1, the core is
       out of reset, no self-test runs, and no clear sequence runs or waits
   * - [3]
     - ``clear_running``
     - 1
     - 0
     - A clear sequence runs, or waits for the engine to become idle. It
       reads 1 from the end of a core reset until its clear ends.
   * - [4]
     - ``bist_busy``
     - 0
     - unchanged
     - A self-test runs (as ``BIST.running``)
   * - [5]
     - ``bist_done``
     - 0
     - unchanged
     - A self-test has ended (as ``BIST.done``)
   * - [6]
     - ``bist_fail``
     - 0
     - unchanged
     - Any fault bit of ``BIST`` is set
   * - [7]
     - ``blanking``
     - 1
     - 1
     - The east data is blanked now
   * - [8]
     - ``core_in_reset``
     - 0
     - 1
     - ``CTRL.core_reset`` is 1, or the core datapath is in reset (after
       ``rst_n``, during a self-test, and for 2 cycles after ``core_reset``
       is cleared)
   * - [9]
     - ``engine_busy``
     - 0
     - 0
     - A tick or pulse job runs or waits, or the look-ahead checks a
       descriptor that has arrived (for that time after its arrival, given
       under Descriptors, also while ``run`` is 0), or, while ``run`` is 0,
       bins that a pass took off the window sums are still to be written as
       zero (up to 1,024 cycles after the last job at four lanes, 512 at
       two)

VETO_CLEAR (0x0003)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [0]
     - ``clear``
     - write 1
     - reads 0
     - A write of 1 clears the veto latch, unless a veto is set in the same
       cycle. A write of 0 does nothing. While the core is in reset the
       latch stays set, and the write has no effect.

ALARM (0x0004)
~~~~~~~~~~~~~~

Each bit is set by its event and stays set until you write 1 to it. Writing 0
leaves a bit as it is. An event in the cycle of the clear keeps its bit set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Set when
   * - [0]
     - ``crc``
     - read, write 1 to clear
     - 0
     - A frame fails its CRC, or a misplaced marker cuts it short
   * - [1]
     - ``frame``
     - read, write 1 to clear
     - 0
     - A frame marker comes in the wrong slot, or is missing
   * - [2]
     - ``reject``
     - read, write 1 to clear
     - 0
     - A descriptor is rejected (reasons 1 to 7)
   * - [3]
     - ``dominance``
     - read, write 1 to clear
     - 0
     - A point crosses in a tick whose verdict had settled early as not
       crossing (see Coefficient rows)
   * - [4]
     - ``late``
     - read, write 1 to clear
     - 0
     - A tick reaches the blanking stage without a settled verdict

LIMIT (0x0005)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [27:0]
     - ``limit``
     - read, write
     - 0
     - SAR limit L of every point, in score units. A write is refused unless
       the engine is stopped. A read is never refused.

TICK (0x0006, core)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [15:0]
     - ``tick_number``
     - read
     - 0
     - Number of the latest tick to open, scored or not. It wraps from
       65,535 to 0. The first tick after a reset is numbered 0, so the field
       reads 0 until the second one opens.

WORST_TICK (0x0007, core)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [11:0]
     - ``worst_tick``
     - read, write to clear
     - 0
     - Most cycles from a tick's opening to its verdict settling, over the
       ticks that settled since the last clear, saturating at 4,095. A write
       of any value clears it.

QUEUE (0x0008, core)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [7:0]
     - ``queue``
     - read
     - 0
     - Bit s is 1 while pulse slot s is held: from the arrival of a
       descriptor that passes rules 1 to 7 until its job vetoes it, or until
       its tick ``E`` has ended. The start of every clear sequence empties
       all slots.

LAST_DESC (0x0009, core)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [7:0]
     - ``last_desc_seq``
     - read
     - 0
     - Sequence number of the latest descriptor to arrive
   * - [11:8]
     - ``last_desc_reason``
     - read
     - 0
     - Its reason (see Descriptor outcomes): 0 queued, 1 to 7 rejected, 8
       vetoed, 15 while its pulse job waits or runs
   * - [31]
     - ``last_desc_valid``
     - read
     - 0
     - A descriptor has arrived since the last reset

A clear sequence leaves ``LAST_DESC`` as it is.

BIST (0x000A)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [7:0]
     - ``fault``
     - read
     - 0
     - Bit m is 1 if the running or last self-test has found a fault in
       memory m. It is set at the first miscompare in that memory.
   * - [8]
     - ``done``
     - read
     - 0
     - A self-test has ended
   * - [9]
     - ``running``
     - read
     - 0
     - A self-test runs

The memories are numbered from bit 0 in the order ``u_delay``, ``u_coef_a``,
``u_coef_b``, ``u_headroom``, ``u_bins``, ``u_sums``, ``u_desc``,
``u_pred``. A self-test start clears ``fault`` and ``done``. ``rst_n`` clears
the whole register, also in the middle of a test.

EVENTS (0x000B)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Set when
   * - [0]
     - ``refused``
     - read, write 1 to clear
     - 0
     - An SPI access is refused
   * - [1]
     - ``bist_refused``
     - read, write 1 to clear
     - 0
     - A self-test start is refused

Only SPI accesses set these bits, and the chip serves one access at a time,
so a clear never meets a setting event.

EARLY (0x000C, core)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [15:0]
     - ``early_count``
     - read
     - 0
     - Number of ticks whose verdict settled early as not crossing,
       saturating at 65,535. Only a reset clears it.

PROBE_POINT (0x000D)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [6:0]
     - ``probe_point``
     - read, write
     - 0
     - Point whose results ``PROBE_SUM`` and ``PROBE_SCORE`` show, from the
       first tick scored after the write. Write a point that the chip
       supports, 0 to 63 on the two-lane product and 0 to 127 on the four-lane
       build. With a larger value, ``PROBE_SUM`` and ``PROBE_SCORE`` are
       not defined.

PROBE_SUM (0x000E, core)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [31:0]
     - ``probe_sum``
     - read
     - 0
     - Window sum of the probed point after the latest tick that scored it
       (``W_new`` in the specification, Ticks)

PROBE_SCORE (0x000F, core)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [31:0]
     - ``probe_score``
     - read
     - 0
     - Score of the probed point in the latest tick that scored it, before
       saturation

Both probe registers keep their values through a clear sequence and change
only when a tick scores the probed point.

Memory windows
--------------

The memories can be read and written through windows while the engine is
stopped. It is stopped when ``CTRL.run`` is 0 and ``STATUS`` bits 3, 4, 8 and
9 all read 0: the core is out of reset, no clear sequence or self-test runs,
no tick or pulse job runs or waits, no descriptor that has arrived is
being checked, and every bin that a pass took off the window sums has been
written as zero (see the specification, Ticks). Any other window access is refused,
and so is a ``LIMIT`` write at such a time. A window read returns the 32-bit
word at its address, and a write changes that word alone. A 64-bit entry
takes two addresses, the lower for bits [31:0].

The clear sequence at the next start zeroes ``u_bins``, ``u_sums``,
``u_pred`` and ``u_headroom``, so their windows serve reading and the test of
the access path. The contents of every memory are not defined after power-up
and are zero after a self-test. Entries that the engine does not use keep what
you write to them until the next clear sequence or self-test.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Memory
     - Address of a word
     - Content
   * - 0x1000 to 0x1FFF
     - ``u_coef_a`` and ``u_coef_b``
     - 0x1000 + 4r + w for row r: w = 0 and 1 ``u_coef_a`` [31:0] and
       [63:32], w = 2 ``u_coef_b`` [31:0]
     - Coefficient row r (see Coefficient rows). Word w = 3 reads zero and
       ignores writes, and is refused like the rest of the window.
   * - 0x2000 to 0x27FF
     - ``u_bins``
     - 0x2000 + 16p + b
     - Bin b of point p in bits [27:0], with bits [31:28] written as zero
       by the engine
   * - 0x2800 to 0x29FF
     - ``u_sums``
     - 0x2800 + 2p + h
     - Point p: window sum for h = 0, carried sum for h = 1
   * - 0x2A00 to 0x2A7F
     - ``u_headroom``
     - 0x2A00 + 2e + h
     - Largest carried sum of node e (0 to 15), or of the root (e = 16), for
       h = 0. Word h = 1 is written as zero by the engine.
   * - 0x2A80 to 0x2AFF
     - ``u_desc``
     - 0x2A80 + 2(8s + w) + h
     - Word w of slot s. Words 0 to 2 hold the eight amplitudes, channel c
       in bits [24c+23:24c] of their 192 bits with its I part in the low 12
       bits. Word 3 holds the start tick in bits [15:0], the end tick in
       [31:16] and the sequence number in [39:32], and bits [63:40] are
       written as zero by the engine.
   * - 0x2C00 to 0x2FFF
     - ``u_pred``
     - 0x2C00 + 128s + p
     - Per-tick score of the pulse in slot s at point p in bits [27:0],
       saturated like a bin, with bits [31:28] written as zero by the engine

Release 1.x scores points 0 to 63 and uses only their bins and sums, and
the four-lane build scores points 0 to 127. Both use nodes 0 to 15 and the
root in ``u_headroom``, and words 0 to 3 of each slot in ``u_desc``.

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

Two builds share the pinout and the register map, and can be swapped on a
board.

.. list-table::
   :header-rows: 1

   * - Build
     - ``LANES``
     - Points
     - Node n covers
     - ``ID``
     - ``CTRL.points``
   * - two-lane product (``sarmon``)
     - 2
     - 0 to 63
     - points 4n to 4n+3
     - 0x5341_524D
     - 0
   * - four-lane derivative (``sarmon4``)
     - 4
     - 0 to 127
     - points 8n to 8n+7
     - 0x5341_524D
     - 128

On the two-lane product the rows of points 64 to 127 are written and never read. You
must read ``CTRL.points`` after ``rst_n`` and before loading coefficients,
node factors and limits, and refuse a model whose size differs: a 128-point
model in a two-lane chip leaves points 64 to 127 unsupervised and applies
each node factor to the wrong points, and a 64-point model in the
four-lane build applies node n's factor to points that it does not
dominate.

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
``rst_n`` rises and the core datapath on the fourth. While the core is in
reset, link words are ignored, the east pads are low, descriptors are lost,
and SPI accesses to core registers and memory windows are refused, as are
``LIMIT`` writes. The link receiver accepts the word registered on the first
rising edge after the core leaves reset. After ``rst_n``, the SPI port
ignores a frame that began while ``rst_n`` was low, until ``spi_cs_n`` has
been high. Such a frame writes nothing, and the data of a read in it is not
defined.

When the core leaves reset, and whenever ``run`` is set, a clear sequence
writes zero to every entry of ``u_bins``, ``u_sums``, ``u_pred`` and
``u_headroom`` (1,024 cycles), and the pulse queue starts empty. The east data
stays blanked for at least 16 ticks, so that nothing sent before the reset or
the stop can share a window with what follows it.

Memory self-test
----------------

A write of 1 to ``CTRL.bist_start`` starts March C- on all eight memories if
``core_reset`` is 1 both before and after that write and no self-test is
running. Otherwise it is refused and sets ``EVENTS.bist_refused``. While a
self-test runs, writes to ``run`` and ``core_reset`` are ignored. The test
takes 10,240 cycles plus a few, leaves every memory at zero, sets
``bist_done`` and the fault bits, clears ``run`` and latches the veto. The
core stays in reset until you clear ``core_reset``. You must then reload the
coefficients, set ``run`` and clear the veto before the chip passes a tick
again.

Where requests meet
-------------------

The chip serves one SPI access at a time, so two SPI accesses never meet in
the registers. The tables give the outcome wherever an access meets the
engine, the link or a reset, and wherever the engine's own requests meet.
Where the outcome depends on the order, the tables say that the order is
free, and your checks must accept either value.

.. list-table:: Registers
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``VETO_CLEAR`` write and a veto-setting event in the same cycle
     - The veto stays latched
   * - ``VETO_CLEAR`` write while the core is in reset
     - No effect, since the veto stays latched
   * - ``VETO_CLEAR`` write while a marked tick is still in the delay line
     - The veto clears, and the marked tick latches it again (see
       Pass-through and blanking)
   * - ``ALARM`` clear and a setting event in the same cycle
     - The bit stays set
   * - ``WORST_TICK`` clear and a verdict in the same cycle
     - The register takes the new verdict's cycle count
   * - ``PROBE_POINT`` write while a tick job runs
     - Order free: that tick's results for the old point, for the new
       point, or neither, may reach ``PROBE_SUM`` and ``PROBE_SCORE``. From
       the next scored tick, they show the new point.
   * - Read of ``PROBE_SUM``, ``PROBE_SCORE``, ``EARLY`` or ``WORST_TICK``
       while a tick job runs
     - Order free: the value before or after that tick's update
   * - Read of ``TICK`` as a tick opens, or of ``QUEUE`` or ``LAST_DESC``
       as a descriptor is checked, its job decides or a slot retires
     - Order free: the old or the new value
   * - Core register access in the frame after the write that sets
       ``core_reset``
     - Refused
   * - Core register access in the frame after the write that clears
       ``core_reset``
     - Served
   * - ``LIMIT`` write while ``run`` is 1, a job runs or waits, or a
       descriptor that has arrived is being checked
     - Refused

.. list-table:: Memories
   :header-rows: 1

   * - Requests
     - Outcome
   * - Window access while ``run`` is 1, a job runs or waits, or a clear
       sequence runs
     - Refused, and the engine is never disturbed
   * - Window access during a self-test or a core reset
     - Refused
   * - Window access while the engine is stopped and a descriptor arrives
       on the link
     - The descriptor is rejected (reason 1) and uses no memory. An access
       that reaches the core while the descriptor is being checked (for
       that time, given under Descriptors) is refused, and any other is
       carried out. An access that was taken keeps the memories until it has been
       issued, so none is lost.
   * - ``run`` set again while jobs from before the stop still run or wait
     - The clear sequence waits until the engine is idle, and ``ready``
       stays low until it ends
   * - A clear sequence starts while pulses are queued
     - The queue is emptied, and ``LAST_DESC`` is kept

.. list-table:: Engine and link
   :header-rows: 1

   * - Requests
     - Outcome
   * - A tick opens while a pulse job runs
     - The pulse job stops at the end of its current point, the tick job
       runs, and the pulse job then resumes
   * - A tick opens while an earlier tick's job still runs or waits (a
       link whose frame markers come early, so that ticks are shorter than
       2,048 cycles)
     - The running tick's verdict is crossing, and the new tick is not scored
       and is blanked
   * - A descriptor arrives while a tick job runs or waits
     - Its rules are checked at once; its pulse job runs after the tick job
   * - A descriptor arrives while an earlier one waits for its job
     - The earlier one counts as queued for rules 5 to 7; jobs run in
       arrival order
   * - Two descriptors in one tick
     - The second is rejected (reason 4)
   * - A descriptor with eight pulses queued
     - Rejected (reason 6)
   * - ``run`` cleared while a job runs or waits
     - The jobs finish; ticks that open afterwards are not scored; window
       accesses are refused until the engine is idle (``STATUS`` bit 9)
   * - ``run`` set in the middle of a tick
     - The clear sequence runs; that tick stays unscored and blanked, and
       scoring starts at the first tick that opens after the clear

.. list-table:: Resets and self-test
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``rst_n`` during an SPI frame
     - The frame is lost, and a write in it is never carried out after
       ``rst_n`` rises. Raise ``spi_cs_n`` before the next frame.
   * - SPI frame that began while ``rst_n`` was low
     - Ignored (see Resets)
   * - ``core_reset`` or ``rst_n`` during a link frame
     - Words during reset are ignored; the receiver synchronizes again on
       the next ``link_frame``
   * - ``rst_n`` while ``core_reset`` is 1
     - ``core_reset`` returns to 0, and the core leaves reset with
       ``rst_n``
   * - ``bist_start`` written in the same write that sets or clears
       ``core_reset``
     - Refused (``EVENTS.bist_refused``); the rest of the write takes effect
   * - Self-test start while the engine runs (``core_reset`` is 0)
     - Refused (``EVENTS.bist_refused``)
   * - ``CTRL`` write while a self-test runs
     - ``run`` and ``core_reset`` keep their values, and a self-test start
       in the write is refused (``EVENTS.bist_refused``)
   * - ``CTRL`` write as a self-test ends
     - The write of ``run`` and ``core_reset`` may be ignored in whole or
       in part. Write ``CTRL`` after ``BIST.done`` reads 1.
   * - ``rst_n`` during a self-test
     - The test stops, ``BIST`` reads zero and the contents of every memory
       are not defined. Run the self-test again, or reload every memory
       that you use.

Test mode
---------

With ``test_mode`` high the SPI registers run on ``clk``, both reset
synchronizers are bypassed (the registers and the core datapath leave reset
at once when ``rst_n`` rises, and the link receiver takes the word of the
first rising edge after it), register accesses in an SPI frame shifted on
``link_clk`` are served as in operation, and the twelve scan chains shift in
on ``link_data[11:0]`` and out on ``tx_data[11:0]`` while ``scan_en`` is
high. Hold both low in operation.

Use the memory windows in operation only. In test mode the SPI frame is
shifted at the rate of ``link_clk``, so the dummy byte lasts eight core
cycles, which is less than a memory read takes to return through the
crossing. A window read in test mode therefore returns zero.

In test mode, too, the SPI port ignores a frame that began while ``rst_n``
was low. A frame is served only if ``spi_cs_n`` was high on at least one
rising edge of ``link_clk`` after ``rst_n`` rose and before the frame began.

During scan shift and capture, hold ``rst_n`` high and ``spi_cs_n`` low. The
chip select high resets the SPI frame registers asynchronously in test mode
as in operation, and those registers lie in the chains, so a high
``spi_cs_n`` clears the bits that pass through them. To capture, drop
``scan_en`` with ``test_mode`` still high and give one ``link_clk`` edge at
the shift rate. Every chain flop then takes its functional input. Do not
start the memory self-test in test mode: the macros' self-test enables are
held low there, so its accesses would not reach the memories. Each chain is
526 or 527 flops long, from the ``link_data`` pad of its number to the
``tx_data`` pad of the same number, and a bit appears on ``tx_data`` after
exactly the chain's length in shift clocks.
