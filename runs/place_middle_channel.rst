Middle macro row channel
========================

The first global route for judgement, on the placed design with the plan's
140 um channel between ``u_headroom`` and ``u_delay``, overflowed by 1,349
tracks at the channel's mouth, where the upper and lower bands exchange the
engine's buses. The channel was widened to 240 um, with 60 um and 80 um left
at the core edges, so that the row still fits the 1,850 um core.

.. list-table::
   :header-rows: 1

   * - Run
     - Middle channel (um)
     - Global route overflow (tracks)
   * - first placement
     - 140
     - 1,349
   * - widened channel
     - 240
     - 187
   * - widened channel, later RTL
     - 240
     - 1

Detailed routing was not started. The last figure is a judgement run; the
flow does not route yet.
