Testbench, first full run
=========================

``signoff run signoff/cfs_top.toml --only bench`` on the full RTL passed every
run in 37 s::

    PASS  bench        14 of 14 items passed, 37 s
    figures: bench_unsteered_points_per_1024=917 bench_steered40_points_per_1024=781
             bench_latency_cycles=16 bench_line_setup_cycles=29 bench_max_group_spread=10

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - Unsteered points per 1,024 cycles
     - 917
     - at least 1,024
   * - Steered (40 degrees) points per 1,024 cycles
     - 781
     - at least 960
   * - Largest unsteered latency
     - 16 cycles
     - at most 14
   * - Largest line setup
     - 29 cycles
     - at most 64
   * - Largest in-group spread
     - 10 samples
     - at most 16

Every output point matched the reference model, so the misses are of rate, not
of data. The pipeline alone takes 11 cycles, so the five extra cycles of
latency and the lost issue cycles are points that wait in a slice. This run did
not measure where they wait. A likely cause, from reasoning only, is the decode
loop: with a group's indices spread over two of its three slots, one block
position of look-ahead is left, about four cycles at two samples a point, and
the loop from a freed slot to a written one may be longer than that.

The same configuration's coverage check passed (3 of 3 items, 46 s).
