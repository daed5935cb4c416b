Runs
====

One line for each run that decided something. Slacks are at the slow
corner for setup and at the fast corner for hold, in ps; area is the
standard-cell area without taps. Before the clock tree the clocks are ideal,
and a stage without global routing has no overflow or DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile-place-1
     - 141148d
     - phase_tile
     - global placement and repair
     - +1.2
     - 0
     - +0.8
     - not routed
     - not routed
     - 1,897.2
     - tile-place-1.rst
