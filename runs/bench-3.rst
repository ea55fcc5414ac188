Testbench, queue margin and bursty data
=======================================

Two new runs of the bench, and the RTL changes that they forced. Each was first
run on the RTL before its change, where it failed, and then on the changed RTL.
The simulations were built with Verilator as the bench check builds them; the
closing bench check is ``signoff run signoff/cfs_top.toml --only
lock,design,bench`` at commit "Bench: the throughput run ...".

Request queue margin
--------------------

``+test=queue_margin`` reads three unsteered lines (x0 = 0, -1.5 and +1.5 mm,
start group 0) from each of 24 noise events while the next event fills, with
63 credits held, and fails on any cycle inside an unsteered line in which
``req_ready`` is low while a credit is held. With the top counting ``rq_free``
one cycle after it arrives, eight requests were in flight against the slice's
eight entries::

    seed 2: [52682] ERROR req_ready low in 2 cycles of unsteered lines with a credit held
    seed 4: [52701] ERROR req_ready low in 1 cycles of unsteered lines with a credit held

The slice's request queue now holds nine entries and the top counts nine.
Seeds 1 to 12 with 60 events each, and seeds 1 to 24 with 24, have no such
cycle. The workload run over seeds 1 to 48 showed one such cycle before (seed
22) and none after.

Bursty data
-----------

``+test=bursty`` builds one event for each run length (2, 4 and 8 positions),
in which every channel's block positions alternate between wide blocks (W =
12 to 14) and narrow ones (W = 0 to 2), every group's stream at most a sum of W
of 1,900. Each is read by the five workload lines at start group 0 with 63
credits held and no event filling. It fails on an unsteered line below 1,024
points per 1,024 cycles, a steered one below 960 or an unsteered latency over
14 cycles. The causes and fixes are in review row S31.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Lowest line (runs of 2, 4, 8)
     - Before
     - After
   * - Unsteered
     - 985 to 1,000, 932 to 939, 913 to 926 (seeds 1 to 6)
     - 1,024 in every line (seeds 1 to 100)
   * - Steered 40 degrees
     - 967 to 989, 929 to 942, 897 to 916
     - at least 1,012
   * - Unsteered latency
     - up to 20 cycles
     - at most 13 cycles

Both runs go into the bench as ``+test=throughput`` (queue margin, then
bursty), in the twelfth and last place of each level's bench list. At seed 2
on the fill side before the change it fails::

    [69059] ERROR runs of 2: unsteered line at 981 points per 1,024 cycles, below 1024
    [73249] ERROR runs of 4: steered line at 939 points per 1,024 cycles, below 960
    [77484] ERROR runs of 8: unsteered latency 18 cycles

It passes at seeds 1 to 24 now, in about 3.5 s. Bench check::

    PASS  bench        16 of 16 items passed, 43 s
    figures: bench_unsteered_points_per_1024=1024 bench_steered40_points_per_1024=1024
             bench_latency_cycles=12 bench_line_setup_cycles=31 ...
             bench_bursty8_unsteered_points_per_1024=1024 bench_bursty8_steered40_points_per_1024=1024
             bench_bursty8_latency_cycles=12 bench_line_setup_group0_cycles=30

Not checked here: the SRAM-to-window paths that the change creates (the slice's
layout run times them), and the protocol model, which has not been rerun with
the new ready rule (doc/models.rst).
