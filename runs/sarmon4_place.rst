Four-lane derivative: floorplan, placed timing and global routing
=================================================================

The derivative's floorplan keeps the release's three macro rows and two
logic bands in the larger core (3,976 sites by 505 rows). The coefficient
macros are turned R180, so that each lane's 24 bits leave the macros
beneath it, and ``flow/lane_guides.tcl`` finds each lane's cells by tracing
its registers back to the macro pins and holds them in a region over those
pins during global placement. ``make place-sarmon4`` reports timing at the
slow corner with 5% OCV, the specification's uncertainty, scan flops, clock
gates and a trial clock tree.

.. image:: sarmon4_placed.png
   :width: 320

The placed derivative: the four lanes stand as dense blocks over
``u_coef_b`` and ``u_coef_a`` at the bottom left, lane 3 at the west.

Runs
----

Each row changed what the row before it showed to be wrong. The stages are
those of ``make gds-sarmon4``.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed WNS (ns)
     - Stopped at
     - Cause
   * - lanes filled to half, middle row as the release
     - -0.434
     - spares: a row with logic held no decap
     - lane 2's clock leaves and buffers packed the short rows of the
       channel between the coefficient macros solid
   * - those rows blocked, then removed
     - not reported
     - spares (blocked rows took decap), then global routing: 1 Metal4
       track over at ``u_delay``'s south-west corner
     - the spare and decap stage places by rows and does not read
       blockages; the look-ahead no longer fitted over ``u_pred``
   * - ``u_delay`` 37 um east (middle channel 277 um), Metal4 without
       reserve
     - not reported
     - global routing after repair: 1 track over at the same corner
     - as above
   * - lanes filled to 70%, middle channel as the release
     - not reported
     - global routing: 3 edges over at the middle channel's west corners
     - the wires that cross the middle row turn there
   * - lanes at 70%, middle channel 277 um, Metal4 without reserve,
       Metal3 at a quarter
     - +0.077
     - none: routed, 0 wiring faults, setup +0.134 ns, hold +0.061 ns
     - the later check of the layout found 2,089 logic cells farther than
       100 um from decap: legalization after repair had pushed every decap
       cell out of the lane regions
   * - regions removed after global placement
     - +0.103
     - global routing after repair, 1 or 2 tracks over at a middle channel
       corner, with any layer reserves tried
     - timing-driven global routing held the critical nets to their
       shortest routes around the corner
   * - global routing not timing-driven, the release's reserves (commit
       ``4fe0393``)
     - +0.103
     - none
     -

The worst placed paths are the release's: ``u_verdict``'s read pointer to
the look-ahead's range registers, about 60 gates. The first run's worst
ends read::

    u_core/u_lookahead/range_end[0][8]$_DFFE_PN0P_/D   10.85   11.28   -0.43 (VIOLATED)
    u_core/u_lookahead/range_end[2][1]$_DFFE_PN0P_/D   10.85   11.28   -0.43 (VIOLATED)

and the last run's::

    u_core/u_lookahead/range_end[3][1]$_DFFE_PN0P_/D   11.05   10.94    0.10 (MET)
    u_core/u_lookahead/range_end[3][11]$_DFFE_PN0P_/D  11.04   10.93    0.10 (MET)

The first placement was within 5% of the 10 ns period, the criterion for
going on, so no RTL change was made for timing.

Global routing of the last run had no gcell edge over its reserved capacity
before or after repair, in the lower band or anywhere else. The router's
summary reads::

    Metal2          615561         75588           12.28%             0 /  0 /  0
    Metal3          750546        123923           16.51%             0 /  0 /  0
    Metal4          858900        113759           13.24%             0 /  0 /  0
    Metal5         1305965        139417           10.68%             0 /  0 /  0
    Tightest area (1166.4, 1382.4) (1195.2, 1411.2) um: 102% of what detailed
    routing can fill; 0.0% of the die is above 100%.

The tightest area is the north-east corner of ``u_headroom``, at the middle
row's channel, not in the lower band. The same placement routed with
timing-driven global routing had 106% there. No per-band usage map was
written, so the lower band's congestion is known only from these figures.

Not checked here: the experiments on the layer reserves were each one
global route of one placement, not repeated over placement seeds.
