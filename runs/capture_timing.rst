Scan capture on the release 1.0 layout
======================================

Release 1.0 was signed off in ``func``, ``shift`` and ``bist``. A stuck-at
pattern captures with ``test_mode`` high and ``scan_en`` low, a state that
none of the three holds: the SPI registers run on ``clk`` behind the test
clock mux, the reset synchronizers are bypassed, the east link pads carry
the chain outputs and every functional path of the core lies between scan
flops. ``constraints/capture.sdc`` times that state at 20 MHz with the
shift uncertainty. The tester holds ``rst_n`` high through shift and
capture, so the reset keeps only its 10 ns bound on spread, as in shift.

The run below is sign-off's timing and crossings groups (``signoff run
signoff/sarmon.toml --only timing,crossings``) with the capture mode added
to the configuration of ``ca4d9b9``, on the database and GDS of release 1.0
(GDS MD5 ``8981f67c86a02a44b17fd3225f5913b9``), which the stage keys leave
unchanged.

Result
------

Timing passed in all four modes at all three corners (84 slack items, and
clocks, electrical, sdc, constrained and exceptions). Capture's worst
figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
     - Worst path
   * - Setup
     - +1.512
     - +4.611
     - +6.256
     - ``rst_n`` to ``u_desc`` ``A_DIN``, under the 10 ns reset bound
   * - Setup, register to register
     - +39.891
     - +43.122
     - +44.992
     - ``u_pred`` ``A_DOUT[10]`` to ``u_pred/rdata[10]`` (slow)
   * - Hold
     - +0.234
     - +0.134
     - +0.056
     - ``u_delay_line/first_tag[2]`` to ``u_delay`` ``A_DIN[30]`` (fast)
   * - Recovery
     - +3.929
     - +6.246
     - +7.592
     - ``rst_n`` to ``u_lookahead/range_valid[0]``
   * - Removal
     - +0.719
     - +0.674
     - +0.625
     - ``spi_cs_n`` to ``u_spi_port/bit_count``
   * - Output hold
     - +1.777
     - +0.914
     - +0.484
     - ``u_link_tx/tx_frame`` to ``tx_frame``

All figures are in ns. The setup figure of the mode is the reset bound.
In test mode ``rst_n`` passes both bypass multiplexers and the clear logic
of the memory wrappers on its way to the data pins of ``u_desc``, and it
arrives at 9.25 ns of the 10 ns bound at the slow corner. The worst path
between registers has nearly 40 ns to spare at 50 ns. The worst hold path
is the same one as in ``func``, the delay line's write data into its macro.

The paths that only test mode makes synchronous, between the SPI registers
and the core, hold by 0.115 ns or more at the fast corner (``u_request_sync``
stage 2 to ``request_seen``)::

   slack  min  hold  0.115010  u_core/u_spi_port/request_seen$_DFF_PN0_/D  u_core/u_spi_port/u_request_sync/stage2$_DFF_PN0_/Q
   slack  min  hold  0.143806  u_core/u_spi_port/u_ready_sync/stage1$_DFF_PN0_/D  u_core/u_spi_port/ready_toggle$_DFFE_PN0P_/Q

Capture holds because the flow already repaired these paths. The timer
checks both data inputs of a scan flop whatever the value of ``scan_en``,
so the flow's ``shift`` scenes, with the SPI registers on ``clk``, held
every functional path of the capture state to its hold margin. At the fast
corner the capture and shift reports hold the same 14,007 hold endpoints,
and none is worse in capture.

Crossings
---------

One item failed::

   FAIL  crossings    13 of 14 items passed, 22 s
           fail unlisted/capture: 69 crossings with no [[crossing]] entry: spi_cs_n (asynchronous) to u_core.u_spi_port.shift_out[9] (clk)

In test mode ``spi_cs_n`` resets the SPI frame registers directly, and
these run on ``clk``. The configuration names ``spi_cs_n`` as asynchronous
for its synchronizer in ``func``, so the check took the capture reset
paths as crossings. The tester holds ``spi_cs_n`` low through shift and
capture, and ``capture.sdc`` times its recovery and removal against
``clk``, so the configuration now lists it for capture as a static signal.
The check then passed 15 of 15 items. That entry is taken on its reason
and not verified by sign-off. The capture simulation holds ``spi_cs_n`` low.

Outcome
-------

Capture passes timing and crossings on the release 1.0 layout, so timing
called for no repair. The capture simulation of the same netlist then
failed on a test-mode fault that no timing mode can see, the self-test
enable of the macros changing with the scan chains, and a metal-only ECO
fixes it (``runs/capture_eco.rst``). The ECO changes no cell's place or
size, and every scene of the four modes kept its slack.
