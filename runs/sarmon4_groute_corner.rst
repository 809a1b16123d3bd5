Four-lane derivative: global routing at the middle channel's corners
=====================================================================

The derivative's middle macro row holds ``u_desc`` and ``u_headroom``
stacked at the west and ``u_delay`` at the east, with a channel of 277 um
between them. The macros block Metal1 to Metal4 and Metal5 runs
horizontally, so a wire between the two bands crosses the row in one of
three gaps: 60 um at the west core edge, this channel, or 101 um east of
``u_delay``. Since commit ``4fe0393`` the derivative had been routed without
timing-driven nets, because the timing-driven route had been left one or two
tracks over at a corner of this channel. The derivative now routes
timing-driven again, as the release does, with the channel's rows taken out.

Congestion picture
------------------

You can map the first global route of the routing stage with::

    make congestion-sarmon4 THREADS=4

It reads ``8_spares.odb`` in ``build/sarmon4/flow`` (``S4_FLOW_DIR`` can
name another folder), routes it as ``flow/groute.tcl`` does but accepts
overflow, and writes the usage of every gcell to ``congestion_gcells.txt``
and a heat map of the middle row to ``congestion.png``. Usage counts the
wires, the blocked tracks and the layer's reserve, so a gcell at 100% has no
track left. The picture below was made this way on the derivative's previous
layout, routed timing-driven, and copied here. The window runs from (950, 1150) to
(1650, 1600) um: ``u_desc`` and ``u_headroom`` at the left, ``u_delay`` at
the right.

.. image:: sarmon4_groute_congestion.png
   :width: 437

The picture showed three things:

- The channel's west 65 um, beside ``u_desc`` and ``u_headroom``, used 92%
  of its Metal2 and Metal4 tracks over its whole height, and its east part
  56%. The crossing wires have their ends to the west and keep to the
  shortest side.
- Above the east end of ``u_headroom`` the horizontal layers were full,
  where those wires turn west into the upper band. This is the corner of the
  earlier overflow and of the tightest area in every route.
- Dark columns every 30 um, in the channel as well, are the via stacks that
  each TopMetal1 strap drops to the Metal1 rails of the rows. Each takes
  about five of the fifteen tracks of its gcell on Metal2 and Metal4. One
  strap lies 10 um east of the macros, in the gcells where the wires turn.

The cells at the corner are the register file's read logic, the SPI port and
the wrapper of ``u_headroom``, at a normal density (52% of the area).

Runs
----

The first two rows are routes of the first-pass layout (``4fe0393``), its own
and one from a copy of its routing input. The other runs placed again from
the pad ring of the RTL with the macro request hold
(``runs/sarmon4_capture_memory.rst``), the third with the channel's rows in
place and the routing not timing-driven, as ``make gds-sarmon4`` ran it
before this change. The runs used 4 or 8 threads, which give the same
routes. The overflow columns give the router's final report of
the first global route (Metal2, Metal3, Metal4 and Metal5 edges over) and
the gcell edges over after the repair on the routed wires. Setup is the
worst slack of ``func_slow`` and hold the worst of all scenes, both from the
stage's own report.

.. list-table::
   :header-rows: 1

   * - Run
     - First route over
     - Tightest area
     - After repair
     - Setup (ns)
     - Hold (ns)
   * - previous layout, not timing-driven
     - 0 / 0 / 0 / 0
     - 102% at (1166.4, 1382.4)
     - 0 edges
     - +0.809
     - +0.100
   * - previous layout, timing-driven
     - 0 / 0 / 0 / 0
     - 103% at (1166.4, 1425.6)
     - 0 edges
     - +0.655
     - +0.100
   * - RTL with the request hold, rows in the channel, not timing-driven
     - 0 / 0 / 0 / 0
     - not reported
     - 1 edge, 1 track, at (1188.0, 1368.0), beside the north-east corner
       of ``u_headroom``
     - not reported
     - not reported
   * - logic kept off 60 um by 50 um of the east end of ``u_headroom``,
       placed again, timing-driven
     - 0 / 0 / 0 / 0
     - 101% at (1440.0, 1137.6)
     - 2 edges, 1 track each
     - not reported
     - not reported
   * - rows out of the channel, placed again, timing-driven (``make
       gds-sarmon4`` of ``0d726a7``, the layout now built)
     - 0 / 0 / 0 / 0
     - 100% at (1195.2, 1224.0)
     - 0 edges
     - +0.971
     - +0.101

The first-pass layout routed timing-driven had no edge over, before or after
repair, and gave the same first route at one to four threads, so the overflow
that had turned timing-driven routing off did not appear on that placement.
The placement of the changed RTL showed it again, even without timing-driven
routing: after repair one edge was a track over at the corner.

The keep-out above the east end of ``u_headroom`` took the cells' pins out of
the turn. Under it Metal2 and Metal4 fell from 61% to 52% and Metal3 and
Metal5 only from 92% to 85%, because the turning wires themselves take most
of those tracks. The repair's routes stopped one track over at both mouths
of the channel, in the first gcells east of the macros, where the strap's
via stacks stand::

    violation type: Vertical congestion
        comment: capacity:10 usage:11 congestion:1
        bbox = (1180.8000, 1238.4000) - (1188.0000, 1245.6000) on Layer -
    violation type: Vertical congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (1188.0000, 1368.0000) - (1195.2000, 1375.2000) on Layer -

The stage stopped there, so it reported no slack. The keep-out is not kept.

Global placement keeps logic out of the channel, whose rows held 73 decap
cells, one spare cluster and some thirty cells that repair and legalization
put there. ``flow/macros.tcl`` now takes out the rows of the channels that
``rowless_channels`` names, 35 rows east of ``u_desc`` and ``u_headroom``.
With no rails there, the power grid drops no via stacks into the channel.
Its Metal2 and Metal4 use fell from 70.0% to 66.2%, and from 91.9% to 88.2%
in its west 65 um. The horizontal use at the corners hardly changed (96% to
94% at the north corner, 88% to 89% at the south). The first route had no
edge over. The repair's routes left 9 tracks over, which the router cleared
in its further passes, and detailed routing of that trial gave 0 wiring
faults. The spares stayed within 290.2 um of every core point, and the
floorplan check passed on the new placement.

Not checked
-----------

- Each change was tried on one placement seed. The corner stays near 100%,
  and the keep-out run shows that another placement can leave a track over,
  so a route over a few seeds would tell how much margin the change gives.
- The trials themselves stopped at global or detailed routing. The layout
  built with the change went on through the whole sign-off run
  (``runs/sarmon4_second_pass.rst``).
