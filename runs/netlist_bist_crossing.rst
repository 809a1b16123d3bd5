Self-test with routed delays: scan links across the SPI clock
============================================================

On the derivative's first-pass layout the March C- run of the final netlist
with the slow corner's SDF (``sim-bist-sdf-slow-sarmon4``) failed on 469
setup timing-check violations on 15 flops, while sign-off gave the ``bist``
mode 0.74 ns of setup slack and 0.03 ns of hold slack on the same layout.
The first lines of the timing-check report (times in ps)::

   t       instance                                   check   t_ref   t_event limit short_by
   316394  u_core/u_verdict/nodes_clear[3]$_DFFE_PN0P_ $setup  316648  316394  341   87
   956384  u_core/u_spi_port/host_wdata[9]$_DFFE_PP_   $setup  956626  956384  343   101
   1196346 u_core/u_spi_port/response_rdata[22]$_DFFE_PP_ $setup 1196637 1196346 334 43

Trace
-----

A waveform of the run from 314.0 to 317.5 ns shows that the D input of
``nodes_clear[3]`` (net ``_33732_``) stays at 0 over the whole window. The
pin that moves is the scan-data input (SCD), driven by
``u_spi_port/bit_count[0]``, which falls at 316.393 ns. The flop's clock
rises at 316.648 ns, 1.648 ns after the ``link_clk`` pad edge at 315.0 ns,
and its scan enable (SCE) is 0. The bench's SPI host starts each frame just
after a ``link_clk`` rising edge, so every ``spi_sclk`` edge of a frame falls
on a ``link_clk`` rising edge, and ``bit_count[0]``, clocked by ``spi_clk``,
changes 1.39 ns later, inside the window of the link-clock flop's check.

Sign-off times the same pair at the slow corner in the ``bist`` mode as
follows (``report_checks`` on the final database with the slow SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Simulation
   * - ``bit_count[0]`` changes, after the pad edge
     - 1.321 ns (clock 0.968 ns, clock to Q 0.353 ns)
     - 1.393 ns
   * - capture clock at ``nodes_clear[3]`` (``clk``)
     - 1.567 to 1.732 ns
     - 1.648 ns
   * - check on SCD
     - 10 ns maximum delay, slack +9.264 ns; no hold check
     - setup, short by 87 ps

The constraints bound every path between ``spi_clk`` and ``clk`` by a
10 ns maximum delay without clock latency and leave hold out, because the
two clocks are asynchronous. All 15 flops are link-clock flops whose SCD is
driven by a flop of the SPI port on ``spi_clk`` (``shift_out``,
``shift_in``, ``bit_count``, ``ready_seen``). The chains, stitched by
location, pass between the two clocks at 76 links on this layout and at 78
on release 1.1's. In the ``bist`` mode ``scan_en`` is held at 0 by case
analysis (``report_constant`` gives SCE 0 on all 6,762 scan flops), so the
mux of each such flop never selects SCD. The kit's cell model checks setup
and hold at SCD whatever SCE is, and with ``-tchk_xgen`` a violation turns
the flop unknown, which reached the SPI read data and failed the run.

The annotation was complete: every cell matched (49,578), every IOPATH and
timing check applied, all eight macro shells matched, and 21 of 130,025
wire entries were left unapplied, the wires from output pads to their ports.
The SDF was written at the slow corner from the same final database and the
same SPEF that sign-off read.

Cause and fix
-------------

The simulation differed from the timed design. It checked a crossing that
the constraints declare asynchronous, on an input that the mode holds
unselected, with the two clocks phase-locked by the bench. ``flow/sdf.tcl``
now leaves the four SCD checks out of a mode's SDF for every flop whose SCE
is held at 0 in that mode and whose SCD is reached, through buffers, delay
cells and inverters, from a flop on another clock. The script fails unless
exactly four lines go per flop. The bench was left as it is, with the SPI
edges on the link clock's edges, because that phase is also the hardest one
for the real crossings at the synchronizers' first stages, and those pass.

.. list-table::
   :header-rows: 1

   * - SDF
     - Flops whose SCD checks are left out
   * - ``bist``, both corners, first-pass derivative
     - 76
   * - ``bist``, both corners, release 1.1
     - 78
   * - ``shift`` (SCE held at 1) and ``capture`` (one clock)
     - 0

Results on the first-pass layouts, before and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``sim-bist-sdf-slow-sarmon4``
     - BIST FAIL, 469 violations on 15 flops
     - BIST PASS, no violation, 83 s
   * - ``sim-bist-sdf-fast-sarmon4``
     - not run (behind the slow run)
     - BIST PASS, no violation, 84 s
   * - ``sim-bist-sdf-stuck-sarmon4`` (fast corner)
     - not run
     - BIST FAIL on the planted cell (faults in ``u_pred``), as it must
   * - ``sim-bist-sdf-slow`` and ``-fast``, release 1.1
     - BIST PASS, no violation
     - BIST PASS, no violation (97 s, 83 s)
   * - ``sim-bist-sdf-stuck``, release 1.1
     - fails as planted
     - fails as planted

Release 1.1 has the same kind of link (78), and its runs passed only
because on its layout none of the SPI flops' changes falls inside a
link-clock flop's check window. Its GDS is unchanged; its ``bist`` SDF
changed and its timed self-test runs were rerun, with the results above.
Silicon of either product is not affected, since the flop ignores SCD while
SCE is 0.

Later: the synchronizers' first stages
--------------------------------------

On the low-power revision's first routed layout the same run failed on 6
setup violations at one flop, the first stage of the SPI request
synchronizer, whose D input takes ``request_toggle`` from ``spi_clk``::

   t        instance                                        check   limit  short_by
   876501   u_core/u_spi_port/u_request_sync/stage1$_DFF_PN0_  $setup  362    35

The bench's phase, with every ``spi_sclk`` edge on a ``link_clk`` edge,
puts the toggle's change 35 ps inside the first stage's setup window on
that layout. A miss there is what the second stage is for, while the
kit's cell model turns the flop unknown and the unknown bit runs on
through the second stage. The sign-off crossing check judges these
synchronizers (scheme ``synchroniser``). ``flow/sdf.tcl`` now also leaves
the four D checks out of every synchronizer's first stage (found by the
settings' name pattern) whose D is reached from a flop of another clock or
from an input pad: three stages in the ``bist`` SDF, and the chip select's
first stage in the ``shift`` and ``capture`` SDF, which the tester holds
still. The script fails unless exactly four lines go per stage. The
releases' and the derivative's SDF change with it. On the working build of
``312f888``, release 2.1's and the derivative's runs with the slow and
fast delays (scan shift, March C-, their bad inputs, scan capture, the
late-leaf bad input and the first-load run) passed again with the new
SDF, and their GDS files were rebuilt with the same MD5s.
