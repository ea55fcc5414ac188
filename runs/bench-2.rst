Testbench, four slots a channel
===============================

``signoff run signoff/cfs_top.toml --only design,bench`` with four slots a
channel and ``DECODERS`` at 5 passed every item in 46 s::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 46 s
    figures: bench_unsteered_points_per_1024=1024 bench_steered40_points_per_1024=1024
             bench_latency_cycles=11 bench_line_setup_cycles=32 bench_max_group_spread=10

The report is ``build/signoff/bench_4slots/report.json``.

In bench-1 the workload waited on decode in every slice. The top's
``req_ready`` was low in 482 of 2,988 in-line cycles, 474 of them with a
slice's request queue full and none for want of credits. With a group's
indices across two of three slots, one position of look-ahead was left, which
is three cycles at a spread of 10 and two samples a point. The loop from a
freed slot to a written one takes seven cycles in 81% of positions, eight in
18% and nine in 1%, so the decoders could not keep ahead.

Each channel now has four slots of eight samples. Position q goes into slot
q mod 4 and is decoded while q < ``free_position`` + 4, which gives seven
cycles of look-ahead. The 16-sample spread rule is unchanged. The slot of a
block now comes straight from two index bits, so the mod-3 fold in the read
side and the slot counter of the fill groups are gone. The workload log shows
no stall inside a line::

    line 0 kind 1: 256 points in 256 cycles, setup 32, first latency 11, worst latency 11
    line 1 kind 2: 256 points in 256 cycles, setup 23, first latency 11, worst latency 12
    stall cycles inside unsteered lines: 0 with no credit held, 0 with a credit held
    stall cycles inside steered lines: 0 with no credit held, 0 with a credit held

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-1 (three slots, ``DECODERS`` 6)
     - bench-2 (four slots, ``DECODERS`` 5)
     - Goal
   * - Unsteered points per 1,024 cycles
     - 917
     - 1,024
     - at least 1,024
   * - Steered (40 degrees) points per 1,024 cycles
     - 781
     - 1,024
     - at least 960
   * - Largest unsteered latency
     - 16 cycles
     - 11 cycles
     - at most 14
   * - Largest line setup
     - 29 cycles
     - 32 cycles
     - at most 64
   * - Largest in-group spread
     - 10 samples
     - 10 samples
     - at most 16

``DECODERS`` was then set by running the workload with four slots at 6, 5
and 4, and counting the slice with Yosys.

.. list-table::
   :header-rows: 1

   * - ``DECODERS``
     - Unsteered
     - Steered
     - Latency (cycles)
     - Slice cells (estimate)
   * - 6
     - 1,024
     - 1,024
     - 11
     - about 86,900
   * - 5 (seeds 1 to 7)
     - 1,024
     - 1,021 to 1,024
     - 11 to 12
     - about 81,300
   * - 4
     - 981
     - 972
     - 15
     - 

Four decoders miss the unsteered and latency targets, so ``DECODERS`` is 5,
the setting nearest the planned size that meets them. Its margin is thin.
Some seeds lose up to three steered points, and steps of 3 on many channels
would need six decoders.

What failed or was not checked:

- The coverage and mutation checks were not rerun on the new RTL.
- The slice was not synthesized or placed again. The cell counts above are
  Yosys estimates, and the slice is still about 9,300 cells over its size bar
  of 72,000. The slot write select, the worst path family of slice-place-1,
  now has 16 targets instead of 12 and has not been timed.
- The ``read_pipeline`` model was checked with three slots and has not been
  rerun with four.
- The largest line setup rose from 29 to 32 cycles, within its bound. The
  cause was not traced.
- The ``DECODERS`` comparison ran the workload test alone on scratch builds,
  not the sign-off bench.
- No run measures lines with steps of 3 on many channels.
