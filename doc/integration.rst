Raccoon-SARMON integration notes
================================

Raccoon-SARMON sits on the board between the waveform generator, which
drives its west link pads, and the RF amplifiers, which take the east link
pads. The link words pass through the chip with a constant latency of 2,050
cycles of the 100 MHz link clock. A host reaches the registers and memories
through the SPI port on the north side, and the system monitor samples the
veto, alarm and self-test flags on the south side. The die is 2,551 um
square with 69 pads in IHP SG13G2. These notes give what you need to wire
the chip, time its ports and bring it up. What the chip does at its pads and
registers is given in the interface document, and the design behind it in
the specification.

Pads and supplies
-----------------

The pad list gives each pad with its cell, its bond pad centre and its
function, side by side. Signal inputs use the kit's ``sg13g2_IOPadIn`` and
outputs its ``sg13g2_IOPadOut16mA``. The signal pads are grouped by side as
follows.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Connects to
   * - west
     - ``link_clk``, ``link_frame``, ``link_data[11:0]``
     - waveform generator
   * - east
     - ``tx_clk``, ``tx_frame``, ``tx_data[11:0]``
     - RF amplifiers
   * - north
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``,
       ``test_mode``, ``scan_en``
     - host and tester
   * - south
     - ``veto_n``, ``alarm``, ``ready``, ``tick``, ``bist_done``,
       ``bist_fail``
     - system monitor

Tie ``test_mode`` and ``scan_en`` low in operation. ``spi_miso`` is driven
at all times, so it needs a MISO line of its own and cannot share a bus with
other SPI devices.

There are 28 supply pads. VDD and VSS feed the core, and IOVDD and IOVSS
feed the pad ring.

.. list-table::
   :header-rows: 1

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 1
     - 1
     - 2
     - 2
   * - east
     - 1
     - 1
     - 2
     - 2
   * - north
     - 2
     - 2
     - 2
     - 2
   * - south
     - 2
     - 2
     - 2
     - 2
   * - total
     - 6
     - 6
     - 8
     - 8

The core is fed only through the six VDD and six VSS pads. Each of them is
joined to its bar of the core ring, and no other pad is joined to the
ring. The ring and the straps on TopMetal1 and TopMetal2 carry the supply to
the Metal1 rails of the cells, and Metal5 straps reach the SRAM macros'
supply pins. The IR-drop figures below take the current from these twelve
pads alone.

The chip was checked at three corners, with the kit's pad Liberty at the I/O
supply given here.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core supply
     - I/O supply
     - Temperature
     - Used for
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
     - setup and hold
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
     - power and IR drop
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C
     - hold

Board loads and input transitions
---------------------------------

Timing assumed the following board conditions. No driving cell is named for
the inputs, so only the transition below is assumed.

.. list-table::
   :header-rows: 1

   * - Condition
     - Value
   * - Load on each output pad
     - 10 pF
   * - Transition at each input pad
     - 1.0 ns
   * - On-chip variation
     - 5% on all delays, early and late

Note that the kit's output pad limits its pad pin to about 2 pF, although
its delay tables reach 15 pF. Sign-off holds the output pads to their delay
tables' range instead of that limit, so the 10 pF load is timed from the
tables. The output budgets below hold for loads up to 10 pF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
     - Setup uncertainty
   * - ``clk``
     - ``link_clk`` pad
     - 10 ns (100 MHz), 50 ns (20 MHz) in scan shift and capture
     - all
     - 0.30 ns, 1.50 ns in shift and capture
   * - ``tx_clk``
     - ``clk`` forwarded through the ``tx_clk`` output pad
     - as ``clk``
     - all
     - as ``clk``
   * - ``spi_clk``
     - ``spi_sclk`` pad
     - 40 ns (25 MHz at most)
     - ``func``, ``bist``
     - 1.20 ns
   * - ``flag_clk``
     - none (virtual)
     - 20 ns (50 MHz)
     - ``func``, ``bist``
     - 0.60 ns

Hold uncertainty is 0.05 ns on all clocks. The whole core runs on ``clk``,
which is the link clock itself, so the waveform generator must supply
``link_clk`` whenever the chip is to work, SPI traffic included. The east
data changes after the rising edge of ``tx_clk``, which is ``clk`` leaving
through an output pad beside the data.

``spi_clk`` is asynchronous to ``clk``. SPI requests and answers cross
between the two through two-stage synchronizers, so you can run
``spi_sclk`` at any rate up to 25 MHz without a phase relation to
``link_clk``. In test mode the SPI registers are switched to ``clk``, and
``spi_sclk`` clocks nothing.

``flag_clk`` stands for the 50 MHz clock with which your system samples the
south flags. It must rise on the edges on which the flags change, which the
interface gives (Pads), and the flags are timed with a setup multicycle of
two ``clk`` cycles on that basis.

Port budgets
------------

The constraints have four modes: ``func`` (operation), ``bist`` (operation
with the macros' self-test ports enabled), ``shift`` (scan shift, with
``test_mode`` and ``scan_en`` high) and ``capture`` (scan capture, with
``test_mode`` high and ``scan_en`` low). ``bist`` takes the budgets of
``func``, and ``capture`` those of ``shift``. A budget is the external delay
from the clock edge at its pad, the board and the far device's setup or hold
included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock in ``func`` and ``bist``
     - Clock in ``shift`` and ``capture``
     - Max (ns)
     - Min (ns)
   * - ``link_data[11:0]``, ``link_frame``
     - in
     - ``clk`` at ``link_clk``
     - ``clk`` at ``link_clk``
     - 4.0
     - 0.5
   * - ``tx_data[11:0]``, ``tx_frame``
     - out
     - ``tx_clk``
     - ``tx_clk``
     - 4.5
     - 0.0
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_clk``
     - ``clk``
     - 18.0
     - 0.0
   * - ``spi_miso``
     - out
     - ``spi_clk``
     - ``clk``
     - 18.0
     - 0.0
   * - ``veto_n``, ``alarm``, ``ready``, ``tick``, ``bist_done``,
       ``bist_fail``
     - out
     - ``flag_clk``, two-cycle setup
     - ``clk``
     - 8.0
     - 0.0

On the west link, data and frame marker must arrive between 0.5 ns and
4.0 ns after the rising edge of ``link_clk`` at its pad. On the east link,
your receiver and board together may take up to 4.5 ns before the next
rising edge of ``tx_clk``. The SPI port is mode 0, with ``spi_mosi`` sampled
and ``spi_miso`` launched on the rising edge of ``spi_sclk``. The host
samples ``spi_miso`` on the next rising edge, a whole period later.
``spi_cs_n`` must stay high for at least two ``spi_sclk`` periods between
frames (80 ns at 25 MHz).

``rst_n`` has no budget. It asserts asynchronously, and only its spread
inside the chip is bounded, to 10 ns. ``test_mode`` and ``scan_en`` are held
constant in each mode and have no budget either.

The whole sign-off run of the two-lane layout on the working build of
``c0ef6d4`` met timing in all four modes, with a worst setup slack of
+0.836 ns at the slow corner and a worst hold slack of +0.064 ns over the
slow and fast corners. In ``capture`` the worst setup slack is +1.816 ns.
Release 2.1's layout gave +1.093 ns and +0.056 ns.

Resets and bring-up
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n`` low
     - 3 cycles of ``link_clk``
     - registers on the second rising edge of ``link_clk`` after ``rst_n``
       rises, the core datapath on the fourth
   * - ``CTRL.core_reset`` set
     - one SPI write
     - the core stays in reset for 2 cycles after the write that clears it
   * - ``spi_cs_n`` high
     - 2 periods of ``spi_sclk``
     - the next frame starts when ``spi_cs_n`` falls

``rst_n`` resets everything but the memory contents and latches the veto.
``core_reset`` resets the core datapath alone, while the registers and the
SPI port stay alive. After ``rst_n`` the SPI port ignores a frame that began
while ``rst_n`` was low, so raise ``spi_cs_n`` before your first frame. What
each reset clears and keeps is given in the interface document (Resets).

Bring the chip up in this order. Register and field names are those of the
interface document (Registers), which also gives their addresses.

#. Hold ``rst_n`` low, ``test_mode`` and ``scan_en`` low and ``spi_cs_n``
   high, and run ``link_clk`` at 100 MHz.
#. Release ``rst_n`` after at least three cycles. Read ``ID``, which returns
   0x5341_524D. The status byte of the first frame is 0x80.
#. Set ``CTRL.core_reset`` in one write. In a second write, keep
   ``core_reset`` set and write 1 to ``bist_start``. The memory self-test
   then runs on all eight memories (see Memory self-test).
#. When ``bist_done`` rises, check that ``bist_fail`` is low and the fault
   bits of ``BIST`` are zero, then clear ``core_reset``. The core leaves
   reset and the clear sequence runs for 1,024 cycles. Wait until
   ``STATUS`` shows that it has ended.
#. With ``run`` still 0, load the coefficient rows through the memory
   windows and write ``LIMIT``. The row layout is given in the interface
   document (Coefficient rows). Read ``CTRL.points`` first: the two-lane product
   reads 0 and supports points 0 to 63, the four-lane build reads 128 and
   supports points 0 to 127. Refuse a model of another size.
#. Set ``CTRL.run``. The clear sequence runs again, and ``ready`` rises when
   it ends.
#. Write 1 to ``VETO_CLEAR``. Read ``ALARM`` and clear any bit that is set
   by writing it with 1.

The link may carry traffic from the start. Ticks that open while ``run`` is
0 are not scored and are blanked. After ``run`` is set, the east data stays
blanked for at least 16 ticks, and it is then released at the start of the
next tick that is neither marked nor held. During a reset, and until the
delay line holds 2,050 new words, ``tx_data`` and ``tx_frame`` are both low.

Memory self-test
----------------

The self-test runs March C- on all eight SRAM macros at once at 100 MHz. It
starts only if ``core_reset`` is set both before and after the write of
``bist_start``, and no self-test is running. A start written in the same
write that sets or clears ``core_reset`` is refused. A refused start sets
``EVENTS.bist_refused``, and the rest of its write takes effect.

The test takes 10,240 cycles plus a few (about 102 us). While it runs,
writes to ``run`` and ``core_reset`` are ignored and memory window accesses
are refused.

.. list-table::
   :header-rows: 1

   * - Result
     - Where you read it
   * - test ended
     - ``bist_done`` pad high; ``STATUS`` bit 5; ``BIST`` bit 8
   * - fault found
     - ``bist_fail`` pad high from the first miscompare; ``STATUS`` bit 6
   * - faulty memory
     - ``BIST`` bits [7:0], one bit a memory in the order given in the
       interface document (Registers)
   * - test running
     - ``STATUS`` bit 4; ``BIST`` bit 9

``bist_done`` and ``bist_fail`` are cleared by the next self-test start or by
``rst_n``. The self-test leaves all memories at zero, clears ``run`` and
latches the veto, so you must reload the coefficients, set ``run`` and clear
the veto before the chip passes a tick again.

Scan test
---------

The chip holds twelve scan chains, which shift at 20 MHz on ``link_clk``.
Chain n enters on ``link_data[n]`` and leaves on ``tx_data[n]`` through a
test-mode multiplexer in front of the output pad. Each chain is 526 or 527
flops long (557 or 558 on the four-lane derivative), and a bit appears on ``tx_data[n]`` after exactly the chain's
length in shift clocks.

.. list-table::
   :header-rows: 1

   * - Pad
     - During shift
     - During capture
   * - ``test_mode``
     - high
     - high
   * - ``scan_en``
     - high
     - low
   * - ``link_clk``
     - 20 MHz
     - one rising edge, at least 50 ns after the last shift edge
   * - ``rst_n``
     - high
     - high
   * - ``spi_cs_n``
     - low
     - low
   * - ``link_data``, ``link_frame``, ``spi_mosi``
     - scan data on ``link_data``
     - pattern values, within the input budgets against ``clk``

A pattern shifts every chain in, drops ``scan_en``, gives one capture edge
and raises ``scan_en`` again to shift the captured bits out, usually while
the next pattern shifts in. Change ``scan_en`` away from the rising edges
of ``link_clk``. The capture simulation changes it, and the pattern's input
values, at the falling edges. Capture is timed at the shift rate, 20 MHz,
so use no faster capture clock. ``rst_n`` stays high in capture too,
because the constraints time the reset pad for its spread alone, not for
recovery against a capture edge, so a pattern must not pulse it.

In test mode the macros' self-test enables are held low, and the macros
take the chains' values on their functional ports. The macros power up with
unknown contents, so give them a known background before the first
pattern. Run the memory self-test (March C-) in normal operation
(``test_mode`` low), which leaves every word at zero and every read
register holding a known word, then, with ``link_clk`` low, raise
``test_mode`` and ``scan_en``, drop ``spi_cs_n`` and apply the patterns.
This procedure holds for every part: release 1.1, release 2.1, the two-lane
product built from ``rtl/``, the low-power revision and the four-lane
derivative.

On every part but release 1.1, the macros' functional requests
are also held off while ``scan_en`` is high, so a macro is read or written
only in a capture cycle, from the loaded pattern, and every captured bit
follows from the background and the patterns. Release 1.1 parts also take
the accesses that the shifting bits make. During the first load after the
self-test, data flops that hold no known bit yet are written into the
macros, and a later capture can read them back (the directed first-load
capture run on the release 1.1 netlist captured 23 unknown bits of
``u_desc``). On release 1.1 parts only, mask the captured bits of the
memory wrappers' read registers (``rdata`` of each wrapper and
``bist_rdata`` of ``u_delay``), which are the only flops that the macros'
outputs reach. Every other part needs no mask.

Release 2.1 is a metal-only revision of release 1.1, and both read the same
``ID`` (0x5341_524D) and the same ``CTRL.points`` (0). No register tells
them apart, so the test program must take the revision from the part
marking or the lot records, and apply the read-register mask to release
1.1 lots alone. Applying the mask to a release 2.1 part only loses
coverage of the macros' read paths. The identity does not change with a
metal revision, and this stays open.

The capture simulation (``make sim-capture-sdf``) runs this procedure. It
runs March C- at 100 MHz through the SPI port and checks its result,
starting every SPI frame at a falling edge of ``link_clk``, and then applies
four random patterns at 20 MHz and compares every captured bit of the
netlist with routed delays against the same netlist without delays.

Hold ``spi_cs_n`` low during shift and capture. It resets the SPI frame
registers asynchronously in test mode too, and those registers lie in the
chains, so a high ``spi_cs_n`` clears the bits that pass through them. Test
mode bypasses both reset synchronizers, so the registers and the core
datapath leave reset at once when ``rst_n`` rises.

The chains hold all the flops of the logic, the SPI registers included, and
in test mode they are all clocked by ``clk``. The clock gates take their
test enable from ``scan_en``, so gated registers shift too. No chain ends on
the first stage of a synchronizer. The chains do not hold the contents of
the SRAM macros, which the memory self-test covers, nor the spare scan
flops, whose clocks are tied.

Power and IR drop
-----------------

The figures come from the whole sign-off run of the two-lane layout on the
working build of ``c0ef6d4``, at the typical corner, with the switching
activity of the testbench's workload run. They are taken over a window of 16
ticks (327,680 ns) after bring-up, in which all 64 points are scored at each
tick, a pulse is scored in each tick and all link slots carry changing data.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - Power
     - 100.4 mW
     -
   * - Static IR drop, VDD
     - 0.39%
     - 1.6%
   * - Static IR drop, VSS
     - 0.55%
     - 1.6%
   * - Static IR drop at 1.25 times that power, VDD and VSS
     - 0.49%, 0.69%
     - 2%

The drop is linear in the current, so the limit of 2% at 1.25 times the
peak power is 1.6% at the peak itself.

Low-power revision
------------------

The low-power revision (``sarmon_lp``) is the two-lane product rebuilt with
clock gates. It has the same pads in the same order, the same SDC files,
the same register map and the same behaviour at every pin, so a board, a
host program and these notes serve it as they serve the two-lane product. Only its
power, its layout views and the order of its scan chains differ.

Its core draws about a third less at the peak workload (the specification
gives the figures), so the static drop is lower too. Size the board's core
supply as for the two-lane product, since a part of either kind can stand on it.

The revision reads the same ``ID`` and ``CTRL.points`` as the two-lane product, so
no register tells the two apart. Take the revision from the part marking or
the lot records. For scan test, use the revision's own patterns: its chains
have the same pads and lengths within one flop, but the layout stitched
them anew, so the flops stand in another order, and the patterns of one
part fail on the other. March C- and the capture procedure above apply
unchanged. Every clock gate shifts in ``shift`` (its test enable is
``scan_en``), and in ``capture`` each gate follows its enable, so a
captured register whose gate is closed keeps its loaded bit, as the
revision's netlist computes.

Hand-off views
--------------

Each product has views of its own, made from the layout that its sign-off
run judges.

.. list-table::
   :header-rows: 1

   * - Product
     - Made by
     - Folder
     - Layout
   * - two-lane product (``sarmon``)
     - ``make handoff``
     - ``build/handoff``
     - the final layout built from ``rtl/`` (``build/flow``)
   * - low-power revision (``sarmon_lp``)
     - ``make handoff-lp``
     - ``build/sarmon_lp/handoff``
     - the revision's final layout (``build/sarmon_lp/flow``), from
       ``rtl/`` with its power patch
   * - four-lane derivative (``sarmon4``)
     - ``make handoff-sarmon4``
     - ``build/sarmon4/handoff``
     - the derivative's final layout (``build/sarmon4/flow``), from
       ``rtl/`` with its own patch

The folders hold the files below under the same names, and the Liberty
libraries and the cell are named alike in both, so take every view of a
product from its own folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``sarmon_chip.gds``
     - the sealed and filled layout
   * - ``sarmon_chip.v``
     - the final netlist, without supply pins or bond pads
   * - ``sarmon_chip_pg.v``
     - the same netlist with the supply pins of every cell and macro, for
       LVS and power-aware simulation
   * - ``sarmon_chip.lef``
     - the abstract of the die, with its bond pads as pins
   * - ``sarmon_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of every routed net at each corner
   * - ``sarmon_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - a timing model of the chip in the functional mode at each corner
   * - ``sdc/func.sdc``, ``bist.sdc``, ``shift.sdc``, ``capture.sdc``,
       ``interfaces.sdc``
     - the constraints of each mode as sign-off reads them (``bist.sdc``
       sources ``func.sdc``, and ``func.sdc``, ``shift.sdc`` and
       ``capture.sdc`` source ``interfaces.sdc``)
   * - ``pads.rst``
     - the pad list; the release's and the revision's equal
       ``doc/pads.rst``, the derivative's differs in the bond pad centres
       alone

The two products share the pinout (the same 69 pads in the same order, with
the same cells and signals) and the SDC files, so either chip can stand on a
board wired for the other. Their GDS, LEF, netlists, SPEF and Liberty
differ, because the derivative's core holds four lanes and its die is
2,589 um square, and a view of one product does not hold for the other.
Because the host cannot tell the two apart by their pads, it must read
``CTRL.points`` (0 on the two-lane product, 128 on the derivative) before it loads
coefficients, node factors and limits, and refuse a set made for the other
size, as in step 5 of the bring-up.

``make handoff`` fails unless the pad list of the final layout equals
``doc/pads.rst``. ``make handoff-sarmon4`` fails unless every column but the
bond pad centre equals it, and prints how far each side's centres moved.
Each side's pads are centred on the larger die, so every centre lies 19 um
further along its side, and the east and north pads lie 38 um further out.
Take the derivative's bonding diagram from its own ``pads.rst``.

The parasitics are extracted once with the kit's extraction rules, which
are nominal only. The slow and fast files scale every capacitance by 1.12
and 0.88, the spread of the kit's maximum and minimum rule sets, through
their unit line. Resistance is nominal in all three. These are the
parasitics that the sign-off timing reads.

Each timing model is written with one corner loaded, from that corner's
SPEF and the functional constraints. It is a single cell named
``sarmon_chip`` with setup and hold checks at the inputs, clock-to-output
arcs at the outputs and the clock's insertion delay. Time it with propagated
clocks. ``make check-views`` places each model in a board-level netlist,
reads ``func.sdc`` and compares, at every signal pad, the worst slack of
each capturing clock (of an output, the worst slack at the pad) with the
figure of the last whole sign-off run at the same corner, whose endpoints
take their clock from the run's clock sink table. The run of the release
gave the following differences (model minus sign-off).

.. list-table::
   :header-rows: 1

   * - Corner
     - West link, SPI, flags (43 figures)
     - East link (26 figures)
   * - slow
     - -0.007 to +0.003 ns
     - -0.140 to -0.044 ns
   * - typical
     - -0.001 to +0.004 ns
     - -0.088 to -0.024 ns
   * - fast
     - -0.002 to +0.002 ns
     - -0.061 to -0.019 ns

The east link reads lower in the model because a single cell cannot credit
the part of the clock tree that ``tx_clk`` shares with the registers that
launch ``tx_data`` and ``tx_frame``. The model is pessimistic there, never
optimistic. A bound set by ``set_max_delay`` with ``-ignore_clock_latency``
counts no clock latency inside the chip, which the model's arcs, relative to
its clock pins, always hold: the bounds on ``rst_n`` and ``spi_cs_n``, and
on paths from a pad of one clock into registers of the other across
``clk`` and ``spi_clk``. The model gives those as much or more slack than
the layout has (up to 1.6 ns), and the check prints their max figures without comparing
them. Both asynchronous inputs keep more than 5 ns of slack in the layout at
every corner. No model is written for the ``bist``, ``shift`` and
``capture`` modes.

The sign-off table holds each endpoint's worst path alone. Where a pad
reaches an endpoint whose worst path starts elsewhere, the pad's own figure
there is not in the table, only a floor: the check then compares the model
with the interval from the lowest such floor to the table's figure, and
prints both ends. On the layouts of ``a8c77d1`` that is the hold figure of
``spi_mosi``, which reaches ``u_spi_port``'s ``held_addr[0]`` and
``held_wdata[0]``, whose worst hold paths start at their own outputs, on all three products.

``make check-views-sarmon4`` compares the derivative's models with its own
last whole sign-off run (``build/signoff/sarmon4``) in the same way, and
``make check-views-bad-sarmon4`` must fail on its fast model at the slow
corner. Its 69 compared figures agree at every corner: west link, SPI and
flags within -0.007 to +0.004 ns, the east link reading 0.023 to 0.151 ns
lower in the model. On the derivative one more figure is printed and not
compared: the scan input of chain 11 (``link_data[11]``) leads first into
an SPI-port register on ``spi_clk``, under the 10 ns bound without clock
latency between ``clk`` and ``spi_clk``, which sign-off times in operation
too, with 2.905 ns of slack at the slow corner against the model's 3.945 ns.
In operation ``scan_en`` is low and that path is not taken. The pad's
functional path to ``u_link_rx/data_in[11]`` (``clk``) has 3.868 ns in
sign-off and 3.869 ns in the model.

Before this comparison by clock, the check took a port's first path group
for the model's figure, which on the derivative was the ``spi_clk`` group of
``link_data[11]``, and so failed on it.

The netlist simulations with routed delays read SDF that ``make sdf``
writes from the same SPEF at the slow and fast corners, for the ``shift``,
``bist`` and ``capture`` modes.

What was not checked
--------------------

- Timing, power and the netlist simulations of the SRAM macros rest on the
  kit's Liberty and behavioural models, so their figures are estimates.
- The power and IR drop rest on the activity of a simulated testbench run.
  Its point coefficients lie within +-200, so the upper bits of the
  multipliers switch less than with full-scale coefficients, and their
  power is somewhat understated.
- The four-state reset simulation of the final netlist runs without
  delays. Scan shift, scan capture and the self-test also run with the
  routed delays of the slow and fast corners, from SDF that carries no
  on-chip variation and gives the ``scan_en`` and ``test_mode`` trees no
  delay, since each is constant in its mode.
- The capture simulation applies four random patterns. It shows that every
  captured bit matches the netlist without delays, not a fault coverage,
  and what a macro does in a capture cycle rests on the kit's behavioural
  model.
- The SPEF at the slow and fast corners scales capacitance alone. The
  kit's maximum and minimum rule sets also move wire resistance, by up to
  about 23% on Metal1, which no view carries.
- The chains carry no lockup latches. Hold where a chain passes between
  branches of the clock tree is met by repair and timed by sign-off in the
  ``shift`` mode.
- The 10 pF load on the output pads is beyond the pad pin's capacitance
  limit of about 2 pF, and is checked only against the range of the pads'
  delay tables.
- Each product's final netlist is proved equal to its RTL with scan and
  test mode held low, but for a few hundred multiplier products of about
  21,000 compare points, which rest on 20,000 random cycles.
- The kit's extra DRC rules are not part of the sign-off run. They are run
  apart on the final GDS (``make drc-extra``, ``-lp``, ``-sarmon4``), and
  sign-off passed them on every product's GDS with all parts finished.
  Markers of two recommended rules on the kit's bond pad cells are not
  counted there.
- Sign-off's DRC counts no marker inside the kit's pads, bond pads, pad-ring
  corners and fillers and SRAMs. ``make drc-kit-cells`` runs the kit's main
  deck and extra rules on the area within 10 um of those cells, with every
  polygon that runs out of that area completed from the rest of the die,
  and counts every marker that the cells placed alone, in each orientation
  that the layout uses, do not give. It leaves out density and the antenna
  rules. A marker of a rule that the lone cell gives, lying inside the lone
  cell's marker or at its place to within 1 um, is taken as the kit's own.
- In test mode a memory window read returns zero, because the SPI frame
  then runs at the link clock rate, so use the windows in operation only.
  This is described in the interface document (Test mode).
