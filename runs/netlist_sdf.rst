Netlist simulations with routed delays
======================================

Scan shift and the March C- self-test had run on the final netlist without
delays. They now also run with the routed chip's delays: ``make sdf``
writes SDF of the ``shift`` and ``bist`` modes at the slow and fast corners
from the final database (extracted wires, bond pads left out, as the netlist
leaves them out), and the simulator runs the same two benches with the
cells' timing checks on, scan at 20 MHz and the self-test at 100 MHz. The
runs were made in the working tree of ``c595880`` on the final netlist of
``ab31cec``'s layout, which that commit does not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Timing-check violations
     - Wall time (s)
   * - ``sim-scan-sdf``, slow
     - SCAN PASS
     - 0
     - 79
   * - ``sim-scan-sdf``, fast
     - SCAN PASS
     - 0
     - 74
   * - ``sim-bist-sdf``, slow
     - BIST PASS, 10,239 cycles
     - 0
     - 81
   * - ``sim-bist-sdf``, fast
     - BIST PASS, 10,239 cycles
     - 0
     - 82
   * - ``sim-scan-cut-sdf`` (bad input), fast
     - SCAN FAIL, chain 10, as it must
     - 0
     - 65
   * - ``sim-bist-sdf-stuck`` (bad input), fast
     - BIST FAIL, faults in ``u_pred``, as it must
     - 0
     - 84

Every SDF annotated 43,508 of 43,508 cells, 169,480 of 169,480 delay paths
and 116,742 timing checks; 114,642 of 114,663 wires applied, and the 21
that did not are the output pads' pad-to-port wires, all of zero delay. The
SRAM macros are timed at their pins from the SDF; their behavioural models
carry no timing of their own. The target fails when annotation is short,
when the timing-check report has a row, or when the bench fails, because the
simulator's exit status ignores timing checks; a bench that started its
clock at once gave 72 violations while the netlist settled from its unknown
start and failed, and a run without the cells' timing blocks failed the
annotation check.

The self-test bench needed two changes. Its clock now starts after 100 ns,
and it samples the pads 1 ns before each rising edge instead of at the
falling edge, since ``bist_done`` changes 7.2 ns after the edge at the slow
corner and was counted one cycle late. The scan bench samples 25 ns after
the edge, well after ``tx_data`` settles (9.2 ns at the slow corner).

Not covered: the SDF carries no 5% on-chip variation, so these runs are less
pessimistic than sign-off's timing. About 9,900 arcs per SDF are written with
zero delay, the flops' reset-to-output arcs and arcs from inputs that ties or
the mode's case analysis hold constant, which the benches hold constant too.
