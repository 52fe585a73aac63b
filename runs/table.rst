Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(setup) and FF (hold), in ps. A dash is a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area (um2)
   * - 01_lanes
     - 63d81be
     - synthesis at LANES 2, 4, 8
     - -
     - -
     - -
     - -
     - -
     - 12,839 (cells, 8 lanes)
   * - 02_first_placement
     - c425c91
     - detailed placement
     - -37.0
     - -90.3
     - -
     - -
     - -
     - 13,980 (cells and macros, 58.3%)
   * - 03_pipelined_trees
     - 422f8a6
     - detailed placement
     - +28.8
     - 0
     - -
     - -
     - -
     - 60.5% utilization
   * - 10_first_signoff
     - 44df42a
     - GDS, whole sign-off
     - +21.6
     - 0
     - +4.5
     - not kept
     - 2
     - 62.6% utilization
