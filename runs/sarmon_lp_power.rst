Low-power revision: power against the budget
=============================================

Two whole sign-off runs of the revision's layout were made on the working
build of ``896f55d``'s sources, both with ``--record``. The first judged the
first routed layout, which stands as the trial: the sign-off power check
needs extracted wires, and the revision's flow reaches a routed layout in
about four minutes, so the trial was routed before its power was taken.
The second judged the layout after the fix below. Release 2.1's figures come
from its clean-checkout run (``runs/release_2_1.rst``). Power is taken at the
typical corner over the workload's peak window, and the classes are summed
from each run's ``power/instances.tsv`` by ``scripts/power_by_unit.tcl``.

First run
---------

The first run failed on one item, with every goal met::

    FAIL  electrical   33 of 37 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3404/X 320.1 fF (at most 300)

``rebuffer3404``, a buffer that timing repair put in at placement, drives
900 um of wire to two loads across the middle row. The flow saw 279 fF
there, and sign-off reads the slow corner's wires with 1.12 times the
capacitance. The repairs at the clock tree and the global route now keep
11% of each capacitance limit in hand on the revision
(``repair_cap_margin``). The second run passed, 29 checks, and
``--release`` on the same build passed too (30 checks; the record compared
21 of 21 rows with those that the second run wrote). ``make drc-extra-lp``
ran the kit's extra rules on the same GDS: clean, every part finished, in
9,219 s, with the 965 ``Pad.fR`` markers inside the pad cells not counted,
as on the release.

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 2.1
     - Revision, first run
     - Revision, second run
     - Change
   * - registers
     - 22.04
     - 9.12
     - 9.10
     - -12.94
   * - clock gates
     - 0.04
     - 0.26
     - 0.26
     - +0.22
   * - clock tree buffers
     - 8.21
     - 4.39
     - 4.39
     - -3.81
   * - macros
     - 15.94
     - 15.93
     - 15.93
     - 0
   * - combinational logic
     - 4.51
     - 4.05
     - 4.01
     - -0.49
   * - core (total less pads)
     - 50.73
     - 33.75
     - 33.69
     - -17.04
   * - pads
     - 49.39
     - 49.38
     - 49.38
     - 0
   * - total
     - 100.13
     - 83.13
     - 83.07
     - -17.06

Against the plan's budget:

.. list-table::
   :header-rows: 1

   * - Term
     - Budget
     - Measured
   * - gated registers
     - -10.9 mW (about 3,960 registers at 2.76 uW)
     - -12.94 mW (3,677 more registers gated, the rest of the registers
       drawing less data power)
   * - clock gates
     - +0.5 to +1.1 mW (250 gates of 16 to 500 of eight)
     - +0.22 mW (102 more gates, about 2.1 uW each)
   * - clock tree below the gates
     - -3 to -4 mW
     - -3.81 mW (all clock buffers)
   * - core
     - 36.5 to 38.5 mW
     - 33.69 mW, against the goal of 40.0 mW

The registers save more than planned, and the combinational logic 0.49 mW
more, because the power patch also stops the data of the look-ahead's
pipeline, and the gates replace the registers' feedback multiplexers.
The gates cost less than planned because the joined groups are large
(36 registers on average behind each inferred gate).

Power by unit
-------------

The registers of each unit with their gates, second run against release
2.1 (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Release 2.1
     - Revision
     - Gates
   * - ``u_lookahead``
     - 2,168
     - 8.51
     - 1.72
     - 54
   * - ``u_window``
     - 1,211
     - 4.74
     - 0.49
     - 24
   * - ``u_verdict``
     - 269
     - 1.14
     - 0.59
     - 8
   * - ``u_regs``
     - 145
     - 0.62
     - 0.20
     - 3
   * - ``u_score``
     - 160
     - 0.80
     - 0.46
     - 3
   * - ``u_spi_port``
     - 213
     - 0.39
     - 0.05
     - 2
   * - ``u_mac_lanes``
     - 594
     - 3.57
     - 3.60
     - 2 and the written gate
   * - ``u_link_rx``
     - 900
     - 0.67
     - 0.64
     - 8
   * - the other units
     - 660
     - 1.64
     - 1.60
     - 11

``u_mac_lanes`` runs in every cycle of the workload's window, so its gates
save nothing there.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
     - Revision, second run
   * - setup, registers and macros (bist, slow)
     - +1.093 ns, ``u_pred`` A_DOUT[8] to ``rdata[8]``
     - +0.937 ns, ``combine_first`` to ``proj_re[27]`` in ``u_mac_lanes``
   * - setup, gating checks (bist, slow)
     - +1.883 ns, ``valid_in`` to ``u_link_rx``'s fill gate
     - +0.827 ns, ``found_near[1]`` to the look-ahead's
       ``clockgate$_251``, the worst of all setup checks
   * - hold, registers and macros (bist, fast)
     - +0.056 ns, into ``u_delay``'s A_DIN[30]
     - +0.054 ns, ``completed_tick[9]`` to ``job_number[10]``'s scan input
   * - hold, gating checks (bist, fast)
     - +0.331 ns, ``u_coef_a``'s read gate
     - +0.260 ns, ``u_delay``'s B read gate

The gating checks are timed at both corners in all four modes with the
same OCV and uncertainty as the registers. A gate's enable must settle
before the clock reaches the gate, a tree level earlier than at its
registers, and the look-ahead's gates now hold the worst setup slack.

Other figures of the second run: static drop 0.27% on VDD and 0.39% on VSS
(release 2.1: 0.39% and 0.55%), 29,752 synthesized cells, 703,940 um2 of
cells, 2.78 m of wire, 59,428 timed endpoints.
