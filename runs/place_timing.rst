Placed timing with the forwarded clock
======================================

The first placed timing used ideal clocks and missed by 0.98 ns on every east
link output. With ideal clocks the data to ``tx_data`` paid the output pad's
4.6 ns into 10 pF, while the forwarded clock ``tx_clk`` paid none of its own
pad delay. Placement timing now builds a throwaway clock tree, propagates the
clocks and times from there, without writing the tree back. With the tree,
``tx_clk`` carries both pads (5.58 ns of latency) and every port path pays
the insertion delay (1.50 to 1.81 ns at the registers).

Two more fixes followed from the paths. Setup repair was added after the
design repair, and the flow now reads the kit's SRAM Liberty: the flow
platform's copies of three macros set the output load limit a thousand times
too low, so repair had buffered all 320 macro outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func / bist (ns)
     - TNS func (ns)
     - Worst endpoint
   * - ideal clocks
     - -0.981 / -0.981
     - -8.300
     - ``tx_data[6]``
   * - same database, trial tree
     - +0.284 / +0.284
     - 0
     - ``u_lookahead`` stage register
   * - later RTL, no setup repair
     - -0.965 / -0.965
     - -1.403
     - ``u_score/score_total[25]``
   * - with setup repair
     - -0.140 / -0.140
     - -0.140
     - ``u_score/score_total[25]``
   * - platform SRAM Liberty
     - -0.136 / -0.136
     - -4.707
     - ``u_lookahead/range_end[2][3]``
   * - kit SRAM Liberty
     - -0.059 / -0.059
     - -0.318
     - ``u_lookahead/range_end[2][7]``

The worst path then ran from ``u_verdict/read_pointer[1]`` to the mark range
registers in ``u_lookahead``, through about 55 gates. Hold was not judged,
since there is no real tree yet.
