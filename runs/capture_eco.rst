Scan capture simulation and the capture ECO
============================================

Capture timing passed on the release 1.0 layout (``runs/capture_timing.rst``),
but the capture simulation of its netlist failed. The cause was a test-mode
fault that static timing cannot see: the self-test enable of the macros
changes with the scan chains. It is fixed by a metal-only ECO on the routed
release 1.0 database, which is now the delivered layout.

The capture test
----------------

``tb/netlist_capture.sv`` traces the twelve chains from the netlist, resets
every flop through the test-mode bypass, and then fills every macro's array
and read register from a fixed seed. For four random patterns it shifts
every chain in, drops ``scan_en``, gives one capture edge with random,
stable values on the link, frame and SPI inputs, raises ``scan_en`` and
shifts the captured bits out while the next pattern shifts in. ``spi_cs_n``
stays low and ``rst_n`` high throughout. The run without delays writes the
6,320 captured bits of each pattern as the reference. Each run with routed
delays compares every one of them, 25,280 in all, and an unknown bit in the
reference fails the run as well. In these patterns the capture changes about
a fifth of the chain bits.

Failure on the release 1.0 netlist
----------------------------------

With the capture SDF of either corner, ten bits of ``u_delay``'s read
register differed from the reference, with no timing-check violation::

   capture: ERROR: pattern 1, chain 6, flop 225 (\u_core/u_delay/rdata[2]$_DFF_P_): captured 1, expected 0
   capture: ERROR: pattern 1, chain 6, flop 223 (\u_core/u_delay/rdata[0]$_DFF_P_): captured 0, expected 1
   ...
   capture: 25280 bits compared in 4 patterns, 10 wrong, 0 unknown in the reference, 5122 changed by the capture
   CAPTURE FAIL: 10 errors

The register ``u_mbist/enable`` drives the ``A_BIST_EN`` (and ``B_BIST_EN``)
pins of all eight macros through a tree of seven repeaters. It lies in a scan
chain, so in shift and capture it takes a new value at every edge, and each
macro switches between its functional and self-test ports while the chains
drive both. The macros forbid an access in the cycle before or after a change
of ``A_BIST_EN``, and the kit's Liberty has no arc or check on that pin, so no
timing mode sees it. At the fast corner the change reached ``u_delay``'s
``A_BIST_EN`` at 0.993 ns after the clock and its clock pin at 1.033 ns, so at
the last shift edge the macro model took the self-test port in the run with
delays and the functional port in the reference. Which port the silicon takes
there is not defined, so every pattern could load words into the macros that
no pattern generator can predict.

An earlier version of the bench, which did not fill the macros' read
registers, failed the same way on 16 bits of ``u_delay``, at both corners
as well.

The fix
-------

The self-test ports must stay off in test mode, since the self-test never
runs there. ``eco/mbist_test_hold.patch`` adds a ``test_mode`` input to
``mbist`` and drives every macro's BIST enable with ``enable & ~test_mode``.
Make applies the patch to a copy of ``rtl/`` in ``build/eco/src``, which the
ECO's synthesis (``make eco-synth``) and its sign-off configuration read.
In functional mode the chip works as before, and the equivalence check of
the ECO's netlist with the new synthesis passed (6 of 6 items, 51 s).

``flow/eco_capture.tcl`` makes the change on the routed release 1.0
database. It finds the loads of ``u_mbist/enable`` that lead through
repeaters to BIST_EN pins alone (``rebuffer2834`` and ``rebuffer2835``, in
front of all nine pins), takes the nearest free spare multiplexer
(``spare_23_mux2_1_0``, 208 um from the register), wires its A0 to the
enable, its S to the nearest ``test_mode`` branch with fewer than eight
loads (``net9591``, 304 um away) and leaves A1 on its tie, and moves the two
repeaters onto its output ``u_mbist/port_enable``. It then destroys the
wires of the four touched nets, routes them again by incremental global
routing and detailed routing, and times all four modes at both corners on
extracted wires against the release database's own final report::

   eco_capture: spare_23_mux2_1_0 A0 u_core\/u_mbist\/enable, S net9591, A1 spare_23_low_1, X u_core\/u_mbist\/port_enable
   eco_capture: 0 antenna violations, 0 wiring faults
   eco_capture: capture_fast worst setup slack   6.170 ns, worst hold slack   0.104 ns, setup TNS    0.000 ns
   eco_capture: func_slow  worst setup slack   1.160 ns, worst hold slack   0.265 ns, setup TNS    0.000 ns
   eco_capture: every scene keeps its slack

The ECO is metal-only: one spare gate is used, no cell is added, moved or
resized, and the cell layers are unchanged. The spare count falls from 560
to 559 (still 1.26% of the logic), and the farthest core point stays 264 um
from a spare. ``signoff/sarmon_eco.toml`` includes the same limits and the
same four modes. Its ``[frozen]`` table starts from the release 1.0 DEF and
keeps ports, pins, pin order, outline, clock tree, placement, logic and the
base layers, with the eight macros listed as the exception to logic, since
their BIST_EN pins now take the gated enable. Its goals bound the change at
0 added cells and 8 rerouted nets, set from the four nets that change pins
before the ECO was run. The frozen check then passed 9 of 9 items with 0
cells added, removed, resized or moved and 4 nets rerouted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 netlist
     - ECO netlist
   * - Capture without delays (the reference)
     - pass, 2.4 s
     - pass, 2.2 s
   * - Capture, slow SDF (maximum values)
     - 10 bits wrong, 225 s
     - pass, 25,280 bits, 224 s
   * - Capture, fast SDF (minimum values)
     - 10 bits wrong, 208 s
     - pass, 25,280 bits, 215 s
   * - Capture, fast SDF with one late clock leaf (bad input)
     - not run
     - fails on 1 bit, on a flop of that leaf, 207 s
   * - Timing checks violated in the runs with delays
     - 0
     - 0

Times are wall times of the simulator runs, two threads each. Every run with
delays applied every cell, path, timing check and macro entry of its SDF.

The bad input delays one leaf of the ``clk`` tree in a copy of the fast
capture SDF. The script ``tests/cases/capture_late_leaf.tcl`` keeps only the
leaves whose flops shift from a ``link_data`` pad or from flops of the same
leaf, because for every other leaf a delay that breaks a capture hold path
also breaks the shift into that leaf. Of those three it takes the one with
the shortest capture path from another leaf, ``clkbuf_leaf_139__00454_``
(five ``u_window`` queue flops, 0.246 ns from ``assemble_zeroed[7]`` on
``clkbuf_leaf_137__00454_``), and adds 1.246 ns to its delay. The run then
captured one wrong bit, on ``u_window/queue_old[1][7]``, and the target
passes only when every mismatch names one of that leaf's flops.

Not checked
-----------

- Four patterns exercise a fifth of the chain bits, so the test shows the
  structure of capture, not a fault coverage. The late leaf was caught on
  one bit only; another seed could catch none, and the target would then
  fail.
- The SDF carries no on-chip variation, and the ``scan_en`` and
  ``test_mode`` trees are written with zero delay, since both are constant
  in their modes. The bench changes ``scan_en`` at the falling edge of
  ``link_clk``, far from the capture edge.
- The macro models are the kit's behavioural ones, so what a macro does
  around a change of BIST_EN, or of any pin in a capture cycle, rests on
  them.
