Raccoon-SARMON specification
============================

Raccoon-SARMON is the local-SAR supervisor of an eight-channel MRI transmit
chain. The waveform generator sends baseband I/Q words in on the west link,
and the chip sends the same words out on the east link to the amplifiers after
a fixed delay of 2,050 cycles. During that delay the chip estimates local SAR
at up to 128 virtual observation points (VOPs). If a tick, or a pulse that the
generator announces, would push any point over its limit, the chip drops
``veto_n`` and blanks the delayed stream before the first affected vector
leaves.

The chip is built in IHP SG13G2 with a pad ring and runs from one 100 MHz
clock taken from the link clock pad. It holds about 36,400 standard cells
after synthesis (the plan's estimate of 32,000 is corrected under Units),
eight SRAM macros and 69 pads, in one flat level (``sarmon``): top module
``sarmon_chip`` (pads and core) and core module ``sarmon_core``. The pads,
frames, registers and resets are given in the interface document; this
document gives the design behind them.

The RTL is frozen at commit ``48fa415`` (two lanes, 64 points). Its
synthesis gives 36,212 standard cells of 0.588 mm2, which at 53%
utilization with the macros sets the core at 1,871.0 um by 1,871.1 um and
the die at 2,551 um square (Floorplan). A later change to ``rtl/`` needs a
reason from a sign-off report, a review case or a failing test, and is
recorded in ``runs/``. Three such changes followed. Two are recorded in
the closure run of the testbench: the removal of two branches that no input
reaches (the lower clamp of a projection's real part in ``score`` and the
zero arm of the first after-pulse element in ``lookahead``), found by
review of the coverage exclusions, and a fix of the SPI port in test mode,
where a frame whose chip select fell up to two cycles before ``rst_n`` rose
was carried out, found by a failing test. The third, found by review of the
register map and shown by a failing test (``runs/bench_window.rst``), keeps
the memories granted to a window access that was already taken, which a
descriptor arriving while ``run`` is 0 could take away. The outline stays
as frozen.

Scoring
-------

Arithmetic
~~~~~~~~~~

A vector v holds eight complex samples v_c, and a column a_k of a point's
Cholesky factor holds eight complex coefficients a_kc, all 12-bit two's
complement in real and imaginary part. The column's projection is

   y_k = sum over c of a_kc * v_c

computed exactly (28 bits signed in each part). Each part is rounded to 15
bits: add 2^11, shift right arithmetically by 12, and saturate to the range
-16,384 to 16,383. The column's energy is the sum of the squares of the two
rounded parts, and the score is the sum of the energies of the columns: three
for a point, four for a node or the root. A score fits in 32 bits unsigned.

A bin holds a score saturated at 2^28 - 1, and a score of 2^28 or more is
called saturated. ``LIMIT`` holds 28 bits, so the 16 bins of a window always
fit a 32-bit sum and every subtraction is exact.

Ticks
~~~~~

Every 64th frame opens a tick of 2,048 cycles. The opening frame's vector is
scored against every point, and the scores enter a 16-bin sliding window per
point: bin b of point p holds the score of the latest tick t with t mod 16 = b.
With W the point's window sum before tick t and B_old its bin of tick t - 16,
the point crosses when

   W_new = W - B_old + bin(t) > L, or the score is saturated.

The tick's verdict is crossing if any point crosses. The engine then stores
W_new and bin(t), and the point's carried sum for tick t + 1:

   c = W_new - B_next,

where B_next is the bin of tick t - 15, the one that tick t + 1 replaces. A
point of tick t + 1 crosses exactly when its score plus c exceeds L.

The bins count only what was sent. A tick that is blanked sends zeros, so its
bin becomes zero, and is taken off the window sum, in the pass of the first
scored tick whose job starts its last node after the blanking decision. A
tick job starts its last node 128 cycles after it starts at four lanes and
256 at two. The decision for tick t comes 15 cycles before tick t + 1 opens
when tick t is whole, and s - 15 cycles after it when tick t is s words
short, so for a tick up to 31 words short it is the next tick's pass.
A tick that is not scored is always blanked, and its bin is zeroed in the
same way once its decision is taken, so one pass can zero several bins. A
bin is left alone when a later tick with the same bin opened before the
decision, because that tick then owns it. The carried sum of tick t assumes
that tick t is sent, so it can only be too large when tick t is blanked,
which makes the early verdict conservative.

The pass does not write the zeros. It marks the bin number instead, and a
marked bin reads as zero, to every later pass and to the pulse job, until a
pass writes that bin for every point and clears the mark. The clear sequence
drops the marks once it has zeroed the memories. After ``run`` is cleared
and the last job has ended, the window unit writes zero to the marked bins
of every point, one entry a cycle over all entries (1,024 cycles at four
lanes, 512 at two), so the memory window shows the zeros. The engine is not
stopped until it has done so. A bin whose tick is blanked but that no pass
has taken off the window sums, such as that of the last tick scored before
the stop, keeps its score.

Dominance tree and early verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen nodes each cover eight points (node n covers points 8n to 8n+7), and
the root covers all 128; with two lanes a node covers four points and the
root 64. Each has a rank-4 dominating factor whose score is at least each
member's for any vector. Each node keeps the largest carried sum of its
members, and the root the largest of all points, in ``u_headroom``. A node stands in when its
score plus that sum is at most L, compared with the current ``LIMIT``: no
member can then cross.

The tick job scores the root, then the 16 nodes, then every point, and the
points' exact scores always go into the bins. Node and root scores only let
the verdict settle early: the verdict settles as not crossing once the root
stands in or all 16 nodes stand in, and as crossing at the first crossing
point; otherwise it settles when the last point is scored. It never settles
before the opening frame's CRC has been checked, and it never settles early on
the first scored tick after a reset, a start or an unscored tick, because the
carried sums then belong to another tick. If a point crosses after the
verdict settled as not crossing, a dominating factor was wrong: the tick is
marked crossing all the same, and ``ALARM.dominance`` is set.

Scoring every point keeps the bins exact. Writing a node's bound into its
members' bins would fill windows with bounds and veto ticks that are under the
limit (see the design review).

Pulse look-ahead
~~~~~~~~~~~~~~~~

A descriptor announces a pulse of D ticks from start tick S to end tick E, with
eight complex amplitudes. It is scored like a vector, with its amplitudes in
place of the samples, giving the per-tick score s(p) of each point, saturated
like a bin. The pulse job stores s(p) in the pulse's slot of ``u_pred`` and
finds, for each point, the largest sum over a 16-tick window that holds any
tick of the pulse:

   bound(p) = max over j from S - 15 to E of the sum of y(t) for t = j to j + 15

where y(t) is

- s(p) for a tick of the new pulse (S to E);
- the point's bin of tick t, for a tick up to the arrival tick a (these bins
  are written, since the pulse job always runs after tick a's tick job);
- s_q(p) for a later tick of a queued pulse q;
- zero for any other later tick.

The pulse is vetoed if bound(p) exceeds L, or s(p) is saturated, at any point.
The bound is exact: it counts only the bins and queued pulse ticks that share a
window with the new pulse, each once. Only ticks from S - 15 to E + 15 enter
it, so rule 7 of the interface (at most four queued pulses with a tick there)
bounds the job's reads, and at most 14 bins are read (the ticks from S - 15 to
a, since S is at least a + 2).

A descriptor whose rules pass holds its slot from arrival until its job ends,
and counts as queued for rules 5 to 7 of later descriptors meanwhile. Its job
then frees the slot if the pulse is vetoed. Jobs run in arrival order.

Ticks are checked against their real windows whatever was announced, so the
look-ahead is an early warning: a pulse that plays louder than its descriptor
is still caught tick by tick.

Verdict and blanking
~~~~~~~~~~~~~~~~~~~~

Each opened tick pushes an entry into a four-deep verdict queue: the low four
bits of its number, scored or not, settled or not, crossing or not. The delay
line carries, beside each word and its frame marker, a mark on the first word
of every tick's opening frame, and each entry carries the low four bits of the
number of the tick whose mark it holds. When a marked word reaches the blanking
stage, the oldest entry is taken and the tick's blanking is decided as the
interface gives (Pass-through and blanking). An entry that is missing, has
another tick number, or has not settled by then is taken as crossing, with
``ALARM.late``; the testbench asserts that this never happens in normal
traffic. A tick that opens with the queue full is not entered, so its mark
finds no entry. A tick lasts, at the blanking stage, from its marked word to
the next one.

The look-ahead keeps up to four ranges of marked ticks, one for each rejected
or vetoed descriptor not yet past. A fifth range is merged with the range
whose start is nearest to its own (either one, if two are equally near),
which blanks the ticks between them too, and is safe. A range empties when
tick E reaches the blanking stage.

Timing of a tick
~~~~~~~~~~~~~~~~

At four lanes a projection takes two cycles, so a point takes six and a node
or the root eight. The pulse job gives each point eight cycles, the time its
window needs to read up to 14 bins from ``u_bins`` at two bins an entry.

.. list-table:: Work at ``LANES`` = 4
   :header-rows: 1

   * - Work
     - Cycles
   * - root, 4 columns
     - 8
   * - 16 nodes, 4 columns each
     - 128
   * - 128 points, 3 columns each
     - 768
   * - pipeline drain and the 17 writes to ``u_headroom``
     - about 40
   * - tick job
     - about 945
   * - pulse job, 128 points at 8 cycles and its drain
     - about 1,050
   * - both jobs, the most that one tick can hold
     - about 1,995

The tick job has priority, and a running pulse job yields to it at the next
point boundary, so a tick job starts at most about 30 cycles after its tick
opens. The worst tick is then about 975 cycles. Its verdict must settle before
the tick's first word reaches the blanking stage, 2,033 cycles after the tick
opens: the tick opens 16 cycles after its first word enters, and the blanking
stage is one cycle ahead of the east pads. The goal for ``bench_tick_cycles``
is 1,900 cycles.

At most one descriptor is accepted per tick and a tick holds one tick job and
one pulse job, so no backlog builds. A pulse job that starts at the end of tick
a ends before tick a + 2 opens, in time for its start tick. At two lanes the
chip supports 64 points, whose nodes cover four points each: the tick job takes
about 1,080 cycles and the pulse job about 800.

In each six-cycle point slot of a tick job, the window pass reads the point's
oldest bin and the bin after it from ``u_bins``, writes the new bin, and
reads and writes the window sum and carried sum in ``u_sums``. Bins to zero
add a read of their entries and no write. Where adding up the bins that stay
reads fewer entries than taking the old and zeroed bins off the window sum,
the pass does that instead, and marked bins are neither read nor counted. A
point therefore uses at most nine cycles of ``u_bins``: eight reads and its
new bin. Where a point needs more cycles than its rows take, the scheduler
leaves a gap after each point.

At two lanes a point's rows take 12 cycles, so no pattern of bins to zero
lengthens the tick job, which stays about 1,080 cycles. At four lanes a
point takes nine cycles instead of six when the bins to zero and the bins
that stay alternate over all eight entries. That needs several ticks to be
decided between two passes, which only link errors that cut ticks short can
cause. The longest tick job that any link traffic can cause at four lanes is
then about 1,330 cycles, and its verdict settles within about 1,360 cycles
of its tick opening, within the goal of 1,900. The bins that such a pass
zeroes are marked, so the passes after it read fewer entries.

In each eight-cycle slot of a pulse job the look-ahead reads up to eight
entries of ``u_bins`` and up to four scores of queued pulses from
``u_pred``, and writes s(p). Bins are packed two to a 64-bit entry and
written with the bit mask.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Content
     - Entry
   * - ``u_delay``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.5 x 385.4
     - delay line, two words with frame and tick marks per entry
     - circular
   * - ``u_coef_a``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.5 x 336.5
     - lanes 0 and 1, bits [15:0] of lane 2
     - coefficient row
   * - ``u_coef_b``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.6 x 336.5
     - bits [23:16] of lane 2, lane 3
     - coefficient row
   * - ``u_headroom``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 x 64.4
     - largest carried sum of node n in entry n, of the root in entry 16, in
       bits [31:0]
     - node
   * - ``u_bins``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.5 x 336.5
     - bins 2j (bits [31:0]) and 2j+1 (bits [63:32]) of point p
     - 8p + j
   * - ``u_sums``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - window sum of point p in bits [31:0], its carried sum in bits [63:32]
     - p
   * - ``u_desc``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 x 64.4
     - descriptor of slot s: amplitudes in words 0 to 2 (channel c in bits
       [24c+23:24c] of the 192), and in word 3 the start tick in bits
       [15:0], the end tick in [31:16] and the sequence number in [39:32]
     - 8s + w
   * - ``u_pred``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.6 x 336.5
     - per-tick score s(p) of the pulse in slot s
     - 128s + p

The macros' area is 1.27 mm2. Every wrapper ties ``A_DLY`` (and ``B_DLY``) to
1 and registers the read data at the macro, so a request in cycle c returns its
data in cycle c + 2. The coefficient rows' layout is in the interface
document.

After every reset, and whenever ``run`` is set, a clear sequence writes zero
to all entries of ``u_bins``, ``u_sums``, ``u_pred`` and ``u_headroom`` in
1,024 cycles, through the functional ports, and empties the pulse queue,
before the first tick is scored. A start clears the windows because ticks sent
while stopped were blanked, and because new coefficients make old scores
meaningless. The 16-tick hold then keeps what was sent before the stop out of
every later window.

Units
-----

The plan estimated each unit's cells at four lanes. The right-hand column
gives each unit synthesized alone at two lanes, built for area with the
chip's cells and register policy (``make unit-cells`` on the RTL of the
closure run). A unit alone keeps its ports, so the core synthesized whole
comes out lower, at 35,448 cells, and the chip's timing-driven synthesis at
36,427 standard cells besides the 69 pads and eight macros (release 1.0:
36,972 cells in the sign-off run's count, after the change to the register
file).

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Planned cells
     - Synthesized alone
   * - ``link_rx``
     - input registers, slot and frame counters, CRC, vector buffer (double
       buffered), descriptor assembly
     - 1,500
     - 1,206
   * - ``delay_line``
     - packs two words per entry into ``u_delay``, fixed read offset, unpacks
     - 600
     - 174
   * - ``scheduler``
     - runs the tick job (root, nodes, points) and the pulse job, issues
       coefficient rows
     - 1,500
     - 325
   * - ``mac_lanes``
     - ``LANES`` complex multiply-accumulate lanes of four 12 x 12 multipliers,
       lane sum, column accumulate
     - 15,000
     - 6,897
   * - ``score``
     - rounds each projection to 15 bits, squares, sums over columns
     - 2,500
     - 1,373
   * - ``window``
     - bins, window sums, carried sums and their maxima, clear sequence
     - 3,000
     - 5,987
   * - ``lookahead``
     - descriptor rules, pulse slots, pulse bound, mark range
     - 2,500
     - 14,215
   * - ``verdict`` and ``link_tx``
     - verdict queue, veto latch, blanking, east output registers, forwarded
       clock
     - 800
     - 1,463
   * - ``spi_port`` and ``regs``
     - SPI mode 0 slave, clock crossing, register file, memory windows
     - 2,000
     - 2,572
   * - ``mbist``
     - March C- on every macro's BIST port
     - 2,000
     - 1,529
   * - ``flags``, wrappers, pad ring
     - flag phase, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
       ``reset_sync``, ``sram_*`` (pads not counted)
     - 600
     - 554
   * - total
     - 
     - about 32,000
     - 36,295

The estimate of 32,000 cells was low, and it is the estimate that is
corrected here, not the design. Half the plan went to four lanes of
multipliers, which two lanes halve. The look-ahead's exact pulse bound, with
its sixteen-tick window walk over eight queued pulses, takes about 14,200
cells against 2,500 planned, and the window's running maxima and clear
sequence about 6,000 against 3,000. The kit has no flop with an enable, so
every register with an enable also carries a hold mux.

``LANES`` sets the number of lanes, 2 or 4, and the chip supports
32 x ``LANES`` points. The plan was four lanes; at the first synthesis of the
whole design, four lanes gave 43,624 cells and two gave 36,289, so ``LANES``
is set to 2, nearest the estimate of 32,000 cells, and the chip supports 64
points (runs table, synthesis of the two settings). A coefficient row always holds four channels, so with
two lanes each row takes two cycles. Three lanes would need a row of three
channels and a layout that does not fit the 1,024 rows, so it is not offered.

Engine pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Register at its end
   * - issue
     - coefficient row address, channel half, source (tick vector or pulse)
   * - read
     - 96-bit coefficient row, registered at ``u_coef_a`` and ``u_coef_b``
   * - distribute
     - coefficient copies next to the lanes, selected channel samples
   * - multiply
     - 16 products of 24 bits
   * - combine
     - per-lane complex product, sum over lanes
   * - accumulate
     - column projection after 8 / ``LANES`` cycles
   * - round and square (two stages)
     - projection rounded to 15 bits, squared
   * - total
     - point, node or root score

The distribute stage exists because each coefficient row fans out to sixteen
multipliers and the channel-select mux after the macro's output register.

Clocks, resets and crossings
----------------------------

``clk`` is 100 MHz from ``link_clk`` in the ``func`` and ``bist`` modes and 20
MHz in ``shift`` and ``capture``. ``spi_clk`` comes from ``spi_sclk``, at most
25 MHz, and is asynchronous to ``clk``. ``tx_clk`` is ``clk`` forwarded
through its output pad. The south flags are timed against ``flag_clk``, a 50
MHz clock that rises on the edges on which the flags change (interface,
Pads), with a two-cycle setup multicycle that the testbench backs by
asserting that the flags change only there.

``rst_n`` resets both domains at once. The ``clk`` domain leaves reset through
a two-stage synchronizer, which test mode bypasses. ``CTRL.core_reset`` holds
the core datapath in reset, two cycles after it is written, while the
registers and the SPI port stay alive.

An SPI request crosses into ``clk`` as a toggle through ``sync_2ff``, with its
address and data held stable until the next request. Read data returns in a
held register, which the SPI side samples after a synchronized ready toggle
during the dummy byte. The SPI side launches ``spi_miso`` on the rising edge,
because an 18 ns output budget through the pads does not fit a falling-edge
launch within half of the 40 ns period. In test mode a ``clock_mux`` puts the
SPI registers on ``clk``, so every flop shifts on one clock.

Test
----

Scan uses twelve chains of equal length, stitched by location after the first
global placement, entering on ``link_data[11:0]`` and leaving on
``tx_data[11:0]`` through a test-mode mux in front of each pad. Flops are
swapped for the kit's scan flops after the floorplan. Clock gates are
``sg13g2_slgcp_1`` with the scan enable on ``scan_en``. No chain ends on a
synchronizer's first stage. In shift every chain flop, the SPI registers
included, is clocked by ``clk`` from one balanced tree, so the chains carry
no lockup latches. Where a chain passes from one branch of the tree to
another, hold is repaired in the ``shift`` mode at both corners like any
other path, and sign-off times it there. ``scan_en`` reaches the flops
through a buffer tree that keeps every driver within the fanout limit of 8.
Capture is timed as a mode of its own, with ``scan_en`` low, at the shift
rate. Since the timer checks both data inputs of a scan flop in every mode,
the hold repair of the ``shift`` mode covers the capture paths too, the SPI
registers on ``clk`` included. In test mode the macros' self-test enables are held low,
because the enable register shifts with the chains and a change of
``A_BIST_EN`` next to an access leaves the access undefined. The macros then
take the chains' values on their functional ports alone. The gate is in
``mbist``.

``mbist`` runs March C- on all eight macros at once through their BIST ports,
with one address counter: (w0 up), (r0 w1 up), (r1 w0 up), (r0 w1 down),
(r1 w0 down), (r0 up), 10,240 cycles in all. A macro is enabled and compared
only while the counter is below its size, so the small macros never wrap. The
two-port macro is tested through port A, then read back through port B in the
last element.

Floorplan
---------

The core is sized for 53% utilization of cells and macros at RTL freeze.
Synthesis of the frozen RTL (runs table, RTL freeze) gives 0.588 mm2 of
standard cells, and with the macros' 1.267 mm2 that needs a core of 3.50
mm2, 1,871 um square. The core is drawn as 3,898 sites of 0.48 um by 495
rows of 3.78 um, 1,871.0 um by 1,871.1 um. Each side adds 20 um of core
ring, 180 um of pad, 70 um of bond pad and 70 um of seal ring, so the die is
2,551 um square. The die is core limited: the west side's 20 pads and their
filler gaps take 1,690 um of the 1,911 um between its corners. Scan flops,
the clock tree, repair buffers, spares and tie cells raise the placed cells
to 0.759 mm2, so the routed design fills 57.9% of the core (decap and fill
cells aside).

Every signal pad has a 70 um bond pad in the band outside it, joined to the
pad's pin, and the chip's pins are drawn on the bond pads.

Every macro's pins lie on one long edge (Metal2), which faces the logic. There
are three macro rows and two logic bands.

.. list-table::
   :header-rows: 1

   * - Place
     - Macros, west to east
     - Pins face
   * - south row, 50 um above the core edge
     - ``u_coef_b``, ``u_coef_a``, ``u_pred``
     - north
   * - lower band
     - ``link_rx`` at the west, ``mac_lanes`` over the coefficient macros,
       ``score``, ``lookahead`` over ``u_pred``
     -
   * - middle row, at mid-height
     - ``u_desc`` under ``u_headroom`` (back to back, 2 um apart), then
       ``u_delay``
     - ``u_desc`` south, ``u_headroom`` north, ``u_delay`` north
   * - upper band
     - ``scheduler``, ``window``, ``regs``, ``mbist``, the delay line's read
       side, ``link_tx`` at the east
     -
   * - north row, 50 um below the core edge
     - ``u_bins``, ``u_sums``
     - south

The middle row leaves a 243 um channel between ``u_headroom`` and
``u_delay``, and 56 um and 101 um at the core edges, because a first global
route with the plan's 140 um channel overflowed by 1,349 tracks at its mouth
(runs table, middle macro row channel). The channel has no rows, so no
rails or strap vias take its tracks, and the east edge of ``u_desc`` and
``u_headroom`` lies on a boundary of the router's 7.2 um gcells, so that the
channel's first column, where the crossing wires turn, is whole (record of
the verdict queue mend). ``u_desc`` and ``u_headroom`` are kept 2 um apart,
because the kit's SRAM layout draws Metal2 25 nm inside its top edge and
NWell up to it. Abutted, the two macros break the Metal2 spacing, and the
kit's deck takes their wells as wells of different nets, which must stand
1.8 um apart. The west and east link pads are
centred at mid-height, so the pass-through
crosses the die in the upper band without passing over a macro. The SPI pads
enter through the gap between ``u_bins`` and ``u_sums``, and the flags through
the gaps in the south row. Channels between macros are at least 40 um wide and
carry soft placement blockages, and so do 20 um squares at the macro corners
where a channel opens into a band, just outside the 10 um halo. Every wire
that crosses a macro row through a channel turns at those corners, and
without the squares the cells there took the Metal2 tracks that the turns
need (closure record of the routed chip). The 50 um bands between the core edge and the north
and south macro rows hold spare cells, so that no point under a macro is more
than 300 um from one.

Clock trees
-----------

``clk`` has one tree from the ``link_clk`` pad to every register, clock gate
and macro clock pin (``A_CLK`` and ``A_BIST_CLK``, and the two-port macro's
``B_CLK`` and ``B_BIST_CLK``). Leaf clusters hold at most eight sinks and
span at most 60 um, because the cells' fanout limit of 8 binds the tree too.
The SPI registers sit behind the test clock mux, so the branch after the
mux carries ``spi_sclk`` in operation and ``clk`` in test mode. ``tx_clk``
is the tree's source forwarded through its output pad. The macros are
clocked with the registers, without an early offset, because their read
paths meet setup with at least 1.13 ns to spare at the slow corner once the
tree is built.

After the tree the constraints of every mode are read again, so that port
budgets and crossings are timed from the propagated clocks, and setup and
hold are repaired in every mode at the slow and fast corners. Hold keeps
0.1 ns in hand until the routed wires are extracted.

Spares and decap
----------------

Spare cells stand in 35 clusters on a 5 by 7 grid, 374 um by 304 um apart,
whose top and bottom rows lie in the 50 um bands beside the north and south
macro rows. A cluster holds two sets of a scan flop, two NAND2, two NOR2,
two inverters and a 2:1 mux, 560 spares in all (1.3% of the cells), with
every input tied through tie cells (the flop's reset high, all else low).
The farthest core point, under the macros included, is 270 um from a spare.

Decap is inserted before detailed routing in the gaps that placement left,
10% of each row's cell area spread along the row with its cells, and small
pieces follow until no cell is farther than 100 um from decap. That is 11.4%
of the standard-cell area. Plain fill cells take the gaps that are left
after routing, because decap cells beside routed wires can break the Metal1
spacing rule.

Routing
-------

Signals and clocks route on Metal2 to Metal5, clocks on Metal3 to Metal5.
The global router keeps 30% of Metal2 and Metal3, 5% of Metal4 and 10% of
Metal5 in reserve for pin access and the cells' own wiring, and detailed
routing starts only from a global route with no gcell edge over capacity.
Metal4 is kept nearly free because the vertical wiring between the bands
crosses the middle macro row on it. Metal5 carries the horizontal read
buses that gather above ``u_headroom`` from every memory, which needed one
track more than a reserve of 15% left there. Antenna diodes are
added after global routing and again if the routed wires break the rule.
A routed design that misses setup or hold on extracted wires is repaired
by rounds that resize or buffer, route the touched nets again and extract
them.

Power
-----

Signals route on Metal1 to Metal5. The grid is Metal1 rails, TopMetal1
vertical and TopMetal2 horizontal straps and a core ring on both, fed only
from the six VDD and six VSS pads. Metal5 straps cross each macro's Metal4
supply pins. Each core supply pad feeds its bar of the ring on TopMetal2, or
on TopMetal1 for a VSS pad on the north or south side. A feed wider than
20 um is drawn as straps of at most 20 um with 10 um between them, because
top metal over 30 um wide needs slots. The pads and bond pads join their
own TopMetal1 and TopMetal2 through TopVia2 arrays of their own, so the grid
adds no via inside them, but where a feed on TopMetal2 must reach a pad's
TopMetal1 pin.

The static drop limit is 1.6% per rail at the peak workload (no skipping, a
pulse every tick, link full), which is 2% at 1.25 times that power, since
the drop is linear in the current. The power is taken from the testbench's
workload run, over a window of 16 ticks (327,680 ns) after bring-up, in
which the run drives exactly that peak:

- every one of the 32 x ``LANES`` points is scored at every tick, because the nodes and
  the root hold factors that line up with the vector and score far above
  any headroom, so none stands in;
- one descriptor is accepted in every tick, in one of its last four frames,
  so a pulse job runs in every tick and is still running when the next tick
  opens;
- every word slot of every frame carries a word that differs from the one in
  the same slot of the frame before: vector samples that turn by a quarter
  turn each tick, descriptor words, and random words under an idle header in
  the descriptor slots that carry no descriptor;
- no tick crosses and no pulse is vetoed, so the east link passes every
  word unblanked.

The point coefficients are random within +-200, which keeps every window
under the limit. Their upper bits therefore switch less than full-scale
coefficients would, so the multipliers' power is somewhat understated. The
whole sign-off run of release 1.0 (``1d0335e``) measured 100.1 mW and a
drop of 0.39% on VDD and 0.55% on VSS over that window, about a third of the limit, which
covers that.

Four-lane derivative
--------------------

The derivative ``sarmon4`` is the same chip at ``LANES`` = 4. It supports all
128 points with nodes of eight points, and keeps the release's pinout, pad
order, clocks, modes, port budgets, macros, memory layout, register map and
scan structure. Its own outline and floorplan follow from its synthesis.

RTL and identity
~~~~~~~~~~~~~~~~

The derivative's RTL is a copy that make builds in ``build/sarmon4/src``:
``rtl/`` with ``sarmon4/four_lanes.patch``, which sets the ``LANES`` default of
``sarmon_chip`` and ``sarmon_core`` to 4 and gives the points supported in
``CTRL.points`` (bits 31:24, 128), where the two-lane product reads 0. The two builds
share the pinout and can be swapped on a board, so the host reads that field
before it loads a model (interface document, Coefficient rows).

The derivative's RTL is frozen at commit ``d726a90``. Its synthesis at the
slow corner gives 42,424 standard cells of 0.664 mm2 and 6,692 registers
(``runs/sarmon4_freeze.rst``). A later change to the derivative's RTL needs a
reason from a sign-off report, a review case or a failing test, and is
recorded in ``runs/``.

The changes since the freeze are those of ``rtl/``, each recorded in
``runs/``. The first gates each macro's functional request (``A_MEN``, and
``B_MEN`` of ``u_delay``) with ``~scan_en`` in the five memory wrappers, so
that no macro is accessed while the chains shift. Its reason is the scan capture run of the
first-pass netlist, whose reference captured unknown bits in ``u_headroom``'s
read register: during the first load the shifting chains made enabled writes
with data flops that had not yet received a known bit, and a later capture
read the word (``runs/sarmon4_capture_memory.rst``). In functional operation
``scan_en`` is low and the gate changes nothing. Synthesis of the changed
RTL gives 42,897 cells with the pads and macros, against 42,501 at the
freeze. The placed netlist was proved equal to the changed RTL
with scan and test mode held low, and the bench at four lanes gave the
freeze's figures: tick 927 cycles, latency 2,050, coverage 99.884% of lines
and 99.640% of branches, mutants 29 of 30 and 17 of 20 on control. The
survivors are the same four mutations, numbered 27, 99, 103 and 109 in this
draw (99 was 97 before the gates added two mutation points). The layout was
run again from synthesis.

Outline
~~~~~~~

At 53% utilization, 0.664 mm2 of cells and 1.267 mm2 of macros need a core
of 3.64 mm2, 1,908.3 um square. The core is drawn as 3,976 sites by 505
rows, 1,908.5 um by 1,908.9 um, at the release's origin, and with the same
340 um of core ring, pad, bond pad and seal ring on each side the die is
2,589 um square (6.703 mm2). The die stays core limited.

Floorplan
~~~~~~~~~

The three macro rows and two logic bands stay. The middle row stands
18.9 um above mid-height, so that the lower band, which holds the four lanes,
takes all of the core's new height, and the core's new width widens the
middle-row channel west of ``u_delay`` from 240 um to 277 um.

The coefficient macros are turned (R180). Their data pins then rise from
east to west, so that each lane's 24 bits leave the macros beneath it:

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits
     - Over (x from the die's west edge)
   * - 3
     - ``u_coef_b`` bits 31:8
     - 396 um to 702 um, the west of ``u_coef_b``
   * - 2
     - ``u_coef_b`` bits 7:0, ``u_coef_a`` bits 63:48
     - 713 um to 1,052 um, across the channel between the two
   * - 1
     - ``u_coef_a`` bits 47:24
     - 1,063 um to 1,377 um
   * - 0
     - ``u_coef_a`` bits 23:0
     - 1,388 um to 1,646 um, the east of ``u_coef_a``

Each lane's read registers, distribute registers, four multipliers and
complex product (about 2,800 cells) are held in a region that spans its pins
and starts above the macro row, as tall as its cells need at 70% (the
placement script finds them by tracing each lane's registers back to the
macro). Other cells may share the regions. The channel between the two
coefficient macros, under lane 2, has no rows, because that lane's clock
leaves and buffers otherwise packed its short rows solid with no room for
decap. The floorplan check finds each lane's registers over the pins of its
bits and in the lower band.

Tick timing at 128 points
~~~~~~~~~~~~~~~~~~~~~~~~~

The four-lane workload run of the testbench scores all 128 points in every
tick, with a pulse job running when each tick opens (``runs/sarmon4_bench.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (Timing of a tick)
     - Measured, four lanes
     - Measured, two lanes
   * - tick job without a pulse
     - about 945 cycles
     - 921
     - 1,057
   * - worst tick (``bench_tick_cycles``), goal 1,900
     - about 975 cycles
     - 927
     - 1,068
   * - pass-through latency (``bench_latency_cycles``), goal 2,054
     - 2,050
     - 2,050
     - 2,050

First full pass
~~~~~~~~~~~~~~~

The first full pass of the derivative (``runs/sarmon4_first_pass.rst``, commit
``4fe0393``) reached a sealed, filled GDS. Its whole sign-off run passed
every check of the design in all four modes, with setup met by 0.744 ns at
the slow corner and hold by 0.034 ns at the fast one. The peak workload,
with all 128 points scored in every tick, draws 116.1 mW at the typical
corner, 16% more than the release's 100.1 mW, and the static drop is 0.47%
on VDD and 0.68% on VSS, against the limit of 1.6%. The routed design fills
57.5% of the core (decap and fill cells aside).

Second pass
~~~~~~~~~~~

The second pass (``runs/sarmon4_second_pass.rst``) rebuilt the derivative
from synthesis with the macro request hold, no rows in the middle channel
beside ``u_desc`` and ``u_headroom`` (so that the core straps drop no via
stacks there), and timing-driven global routing, as the release has
(``runs/sarmon4_groute_corner.rst``). Global routing left no edge over
capacity before or after repair. Its whole sign-off run passed every check
of the design in all four modes, with setup met by 0.902 ns at the slow
corner and hold by 0.055 ns, 115.35 mW at the typical corner, and the die of
6,702,921 um2 within its goal of 6,705,000 um2. The routed design fills
57.8% of the core.

Final figures (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean-checkout run of release 2.0 (commit ``418aadf``,
``runs/release_2_0.rst``) rebuilt the second pass's GDS byte for byte, and
its whole sign-off run and ``--release`` run passed. These are the
derivative's final figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (``sarmon4``)
   * - Cells, synthesized; logic cells in the final layout
     - 42,897 with pads and macros (42,861 counted by sign-off); 51,450
       in the layout, spares and their tie cells included
   * - Die; core utilization routed
     - 2,589 um square, 6,702,921 um2 (goal 6,705,000); 57.8%
   * - Setup, slow corner; hold, every corner; all four modes
     - +0.902 ns; +0.055 ns
   * - Signal layers
     - Metal1 to Metal5, no net above
   * - Decap; spares
     - 11.07% of the cell area, every row with logic; 560 (1.10%), every
       core point within 290.2 um
   * - Power at the peak workload, typical corner; static drop
     - 115.35 mW; 0.48% VDD and 0.67% VSS (0.60% and 0.84% at 1.25 times
       that power, against 2%)
   * - Worst tick; pass-through latency
     - 927 cycles; 2,050 cycles
   * - Coverage; mutants caught
     - 99.88% of lines, 99.64% of branches; 29 of 30, 17 of 20 in control
   * - Own checks of the final netlist and layout
     - 22 of 22 pass, each bad input fails
   * - Timing models against sign-off
     - 69 compared figures agree at each corner (the east link up to
       0.151 ns pessimistic), six bounds without clock latency printed


Low-power revision
------------------

The revision ``sarmon_lp`` is the two-lane chip rebuilt from synthesis with
the registers that hold behind clock gates, on the release's die, pad
ring, macro places and power grid. At the pins and in every register that a
port can read it behaves as the two-lane product, so a board and a host need
not tell the two apart. Its RTL is a copy that make builds in
``build/sarmon_lp/src``: ``rtl/`` with ``sarmon_lp/load_enables.patch``.

Clock gating
~~~~~~~~~~~~

Synthesis turns every load enable shared by 16 register bits or more into
gates of ``sg13g2_slgcp_1``. A gate draws about 2 uW of its own, since its
latch and clock pin run every cycle, and each register behind a closed gate
saves about 2.8 uW, so a group of 16 pays for its gate many times over
while the gates stay few. The largest group is 64 registers: the drive-1
gate reaches them through one level of eight leaf buffers at the fanout
limit of 8, so the enable paths lose only one buffer's delay below the
gate. Synthesis splits each enable into gates of at most eight registers,
and the scan swap joins the gates of one enable into groups of up to 64.

The power patch gives 669 register bits in seven pipeline stages a load
enable: the look-ahead's scan, compare, element, pair, combine and top
stages and the score unit's square stage. Each stage loaded every cycle
although its input changes only with the valid of the stage before it, and
each read as 3.7 to 4.1 uW a bit in the release's power run, the clock
pin's share, while its data rarely changed. Each stage now loads on the
valid that feeds it, and every reader of these registers already uses them
only under the next stage's valid, so no port or readable register sees a
difference.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated registers
   * - ``u_lookahead``
     - 54
     - 2,014
   * - ``u_window``
     - 24
     - 1,150
   * - ``u_link_rx``
     - 8, 4 of them written
     - 821
   * - ``u_mac_lanes``
     - 3, 1 of them written
     - 596
   * - ``u_verdict``, ``u_score``, ``u_regs``
     - 8, 3, 3
     - 137, 114, 105
   * - ``u_spi_port``, ``u_scheduler``, ``u_delay_line``
     - 2, 1, 1
     - 80, 24, 18
   * - memory wrappers, written
     - 9
     - 448
   * - all
     - 116
     - 5,507 of 6,320

The layout's scan swap puts the test enable of every gate that synthesis
inferred on the ``scan_en`` pad's net, so every register shifts in
``shift`` whatever its enable does, and in ``capture`` and ``bist`` the
gates follow their enables. The clock tree builder gives each gate a tree
of its own with at most eight sinks on any driver, so a gate of n
registers drives ceil(n/8) leaf buffers or a level above them. The gating
checks at the gates' enable pins are timed in every mode at both corners
with the same OCV and uncertainty as every other path.

Budget
~~~~~~

The target is core power, the total less the pads, of at most 40.0 mW at
the peak workload and the typical corner, a fifth below release 2.1's
50.73 mW. The pads draw the same 49.4 mW in both, nearly all of it the
east link driving its board load. The budget has three terms: the gated
registers save about 10.9 mW (about 3,960 registers at 2.76 uW each),
about 250 gates of 16 cost 0.5 mW (500 gates of eight would cost 1.1 mW),
and the clock tree below the gates, which stops with them, saves 3 to
4 mW, which brings the core to 36.5 to 38.5 mW.

Figures
~~~~~~~

The whole sign-off run of the revision's layout on the working build of
``896f55d`` passed every check and goal (``runs/sarmon_lp_power.rst``), and
its own checks passed. The clean-checkout run that makes it a release is
still to come.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Revision (``sarmon_lp``)
   * - Core power (total less pads), peak workload, typical corner
     - 50.73 mW
     - 33.69 mW (goal 40.0)
   * - Registers; clock gates; clock tree; macros; logic
     - 22.04; 0.04; 8.21; 15.94; 4.51 mW
     - 9.10; 0.26; 4.39; 15.93; 4.01 mW
   * - Total power; static drop, VDD and VSS
     - 100.13 mW; 0.39%, 0.55%
     - 83.07 mW; 0.27%, 0.39%
   * - Cells, synthesized; logic cells in the layout
     - 36,590; 45,049
     - 29,752; 37,603
   * - Setup, slow corner, four modes; hold, every corner
     - +1.093 ns; +0.056 ns
     - +0.827 ns (a gating check); +0.054 ns
   * - Decap; spares
     - 11.36%; 550
     - 11.54%; 350 (0.94%), every core point within 267 um
   * - Utilization, routed
     - 57.9%
     - 56.3%

The revision's power is lower in every class but the macros and the pads.
Its gates replace the registers' feedback multiplexers, so it has a fifth
fewer cells, and the clock tree below a gate stops with it. The placement
density of the revision is 0.55, the release's 0.60 scaled by the ratio of
cell areas, so that the cells spread over as much of the core, and its
seed is 2 (``runs/sarmon_lp_first_pass.rst``).
