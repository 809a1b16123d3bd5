Scan hold ECO on release 1.1
============================

Release 1.1's macros take their functional requests while the chains shift,
so the first load after the memory self-test stores words with unknown bits,
which a later capture can read (``runs/sarmon4_capture_memory.rst``; on
release 1.1, ``make sim-capture-first-load`` captures 23 unknown bits of
``u_desc``). The derivative holds its macros' requests off while ``scan_en``
is high in its RTL. This record gives the same hold to release 1.1 as a
second metal-only ECO on its delivered database, with nine spare
multiplexers. Its layout is a candidate for the release line: it has its own
folder (``build/eco_scan``), sign-off configuration
(``signoff/sarmon_eco_scan.toml``) and checks (``make signoff-eco-scan``),
and ``make signoff`` does not run it yet.

The change
----------

The RTL of the ECO is ``rtl/`` with the capture ECO's patch and the
derivative's request hold (``sarmon4/macro_shift_hold.patch``: ``A_MEN`` and
``B_MEN`` take ``req & ~scan_en`` in the five wrappers). ``make
eco-scan-rtl`` applies both to a copy of ``rtl/`` in ``build/eco_scan/src``,
and ``make eco-scan-synth`` synthesizes that copy for sign-off's reference.

``flow/eco_scan_hold.tcl`` (``make eco-scan``) reads the capture ECO's routed
database (``build/eco/final.odb``) and, for each of the nine request pins
(``A_MEN`` of the eight macros and ``B_MEN`` of ``u_delay``'s two-port
macro), wires one free spare ``sg13g2_mux2_1`` as the hold gate: its select
takes a net of the ``scan_en`` tree (followed from the pad through buffers
and inverters), the request goes to the input that the select passes while
``scan_en`` is low, and the other input stays on the spare's tie-low cell. A
gate may sit at the pin or at the input of a repeater upstream that drives
the pin's chain alone, with an even number of inverters after it; each pin
takes the point and free spare nearest to each other. No cell is added,
moved or resized. The touched nets (35) are routed again incrementally, and
the script stops on any antenna or wiring fault, on a scene below zero slack,
or on any pin over its slew limit that was not over before the change (the
21 output pads' board-facing pins are over the Liberty's limit before the
change too, and sign-off does not judge them).

From the ECO's log (working build of this commit)::

   eco_scan_hold: u_core/u_bins/u_macro/A_MEN, gate at the pin: spare_26_mux2_1_0, 136.9 um away; scan_en from net636, 37.4 um from the spare
   eco_scan_hold: u_core/u_coef_a/u_macro/A_MEN, gate at the pin: spare_7_mux2_1_0, 28.4 um away; ...
   eco_scan_hold: u_core/u_coef_b/u_macro/A_MEN, gate at the pin: spare_5_mux2_1_1, 54.5 um away; ...
   eco_scan_hold: u_core/u_delay/u_macro/A_MEN, gate at hold11807/A (sg13g2_buf_1): spare_23_mux2_1_1, 194.8 um away; ...
   eco_scan_hold: u_core/u_delay/u_macro/B_MEN, gate at the pin: spare_24_mux2_1_0, 378.3 um away; scan_en inverted from net81, ...
   eco_scan_hold: u_core/u_desc/u_macro/A_MEN, gate at rebuffer5260/A (sg13g2_buf_1): spare_16_mux2_1_1, 96.4 um away; ...
   eco_scan_hold: u_core/u_headroom/u_macro/A_MEN, gate at rebuffer5563/A (sg13g2_buf_2): spare_16_mux2_1_0, 132.6 um away; scan_en inverted ...
   eco_scan_hold: u_core/u_pred/u_macro/A_MEN, gate at rebuffer10092/A (sg13g2_inv_1): spare_19_mux2_1_1, 53.3 um away; ...
   eco_scan_hold: u_core/u_sums/u_macro/A_MEN, gate at rebuffer7841/A (sg13g2_buf_2): spare_28_mux2_1_0, 84.3 um away; ...
   eco_scan_hold: 0 antenna violations, 0 wiring faults
   eco_scan_hold: 35 nets with new wires
   eco_scan_hold: 0 more pins over their slew limit after the change:
   eco_scan_hold: func_slow    setup 1.160 ns, hold 0.264 ns
   eco_scan_hold: func_fast    setup 3.768 ns, hold 0.104 ns
   eco_scan_hold: shift_slow   setup 1.199 ns, hold 0.268 ns
   eco_scan_hold: shift_fast   setup 5.878 ns, hold 0.104 ns
   eco_scan_hold: every scene meets timing

The request pins had 3.1 ns or more of setup slack at the slow corner on
release 1.1, so one multiplexer more costs no mode its worst path in
``func`` and ``bist``. In the flow's own ``shift`` scene, which leaves
``scan_en`` free so that shift paths get hold repair, the worst setup slack
at the slow corner fell from 2.069 ns to 1.199 ns on the new paths from
``scan_en`` through the gates; sign-off's ``shift`` mode holds ``scan_en``
high and gives 2.572 ns.

The first attempt put every gate at its pin. Sign-off's electrical check
then failed on two pins, ``u_desc``'s ``A_MEN`` at 1.308 ns against a limit
of 0.595 ns and ``u_sums``'s at 0.793 ns at the slow corner, because a spare
multiplexer 276 um and 240 um away drove the wire that a ``buf_4`` and a
``buf_2`` had driven. The script then gained the upstream gate points and
its own slew check, and ``make eco-scan-bad`` (every gate at its pin,
``tests/cases/eco_scan_at_pin.tcl``) must fail on that check; it did, on the
same two pins::

   eco_scan_hold: 2 more pins over their slew limit after the change: u_core/u_desc/u_macro/A_MEN u_core/u_sums/u_macro/A_MEN
   eco-scan-bad: the slew check stopped the ECO with every gate at its pin, as it must

Netlist simulations
-------------------

All of the release's netlist simulations ran on the ECO's netlist
(``make sim-...-eco-scan``, with SDF written from the ECO's own extraction),
and each passed or failed as its bad input must:

- ``sim-capture-first-load-eco-scan``: the directed first-load run, which
  fails on release 1.1 with 23 unknown bits, passes with none::

     capture: 25280 bits recorded in 4 patterns, 0 wrong, 0 unknown in the reference, 4775 changed by the capture
     CAPTURE PASS

- scan shift, March C- through the macros' self-test ports, the four-state
  reset and scan capture without delays pass; scan shift, March C- and
  capture with the slow and fast SDF pass with no timing-check violation;
  the cut chain, the stuck memory cell and the late clock leaf fail as
  planted (the late leaf with one mismatch).
- ``check-physical-eco-scan`` (spares, decap, wiring layers, utilization)
  passes.

Sign-off
--------

``signoff run signoff/sarmon_eco_scan.toml`` on the working build of
``695d707`` (28 minutes) passed every check of the design in all four modes,
the frozen-layout check against the capture ECO's DEF and both goals (no
cell added, nets rerouted within 70) among them, and failed only
``record``, since ``runs/signoff.csv`` had no row for it::

   PASS  frozen       9 of 9 items passed, 279 s
   PASS  electrical   37 of 37 items passed, 632 s
   PASS  slack        84 of 84 items passed, 651 s
   PASS  lvs          28 of 28 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 1632 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sarmon_eco_scan: run once with --record, and commit it
   SIGNOFF FAIL sarmon_eco_scan (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``signoff run signoff/sarmon_eco_scan.toml --record`` on the same build then
wrote its 18 figures into ``runs/signoff.csv`` and passed every other check
(27 minutes)::

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sarmon_eco_scan: 30 passed; not applicable: rebuilt, levels, faults, record

A run without ``--record`` that compares with those rows has not been made.

Its figures against release 1.1's: setup +1.093 ns at the slow corner
(``u_pred`` read data, as before; +1.091 ns), hold +0.056 ns at the fast
corner (+0.057 ns), capture +1.511 ns, ``shift`` +2.572 ns, 100.13 mW
(100.11 mW), 36,590 synthesized cells from its RTL (36,264), the same die,
cell area and placement, and 2,956,800 um of wire (2,954,300 um).

Not done: the scan hold ECO has had no clean-checkout run, no ``--release``
run, no hand-off views and no run of the kit's extra rules, and ``make
signoff`` does not run it. Release 1.1 stays the delivered layout until it
has.


Later
-----

Release 2.1 delivers this layout (``runs/release_2_1.rst``). Its checks are
now those of ``make signoff``, and the targets without a suffix
(``check-physical``, ``sim-capture-first-load``, ``handoff`` and the rest)
act on ``build/eco_scan``. The targets with the suffix ``-eco-scan`` and
``make signoff-eco-scan`` named above were removed; release 1.1's checks
took the suffix ``-eco`` and ``make signoff-eco``. The RTL change moved
from ``sarmon4/macro_shift_hold.patch`` to ``eco/macro_shift_hold.patch``
without a change of content.
