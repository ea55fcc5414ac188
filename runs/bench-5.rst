Testbench, request queue margin on bursty events
================================================

The slice's request queue and the bench's bursty events (review row S40,
issue 26). Simulations were built with Verilator as the bench check builds
them (``scripts/bursty_campaign.sh``).

The case
--------

On bursty events whose runs of 8 start narrow, every group of a slice enters a
wide run at the slot limit with a full window. A group on wide blocks decodes
one block a cycle, which is what an unsteered line takes, so a group that loses
its bank grants for a few cycles cannot catch up inside the run, and its slice
then stays behind for the rest of the line, since it copies at most one point a
cycle. With the window-fill bank order of bench-4 a slice still fell two cycles
behind in about one such event in 3,000, and the nine-entry request queue,
which leaves one entry of margin over the eight requests in flight, turned the
second cycle into a cycle of ``req_ready`` low with a credit held.

The change
----------

The request queue holds eleven entries, and the top's room count starts at 11
(``cfs_slice_read.v``, ``cfs_top_request.v``), so a slice may fall three
cycles behind in a line before ``req_ready`` drops. The slice was synthesized
again: 72,118 cells with clock gates inferred from 32 flops, over the bar of
72,000, and 71,124 with gates from 16 flops (165 gates), which the flow now
uses.

The test
--------

The bursty events now draw their widths from ``bursty_state``, which no
concurrent process of the bench touches, so that a seed gives the same events
in the campaign and in the throughput run. The throughput run reads eight
narrow-first events from seed 50 and eight from seed 47. ``+test=throughput
+seed=2`` on three RTLs with this bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - Bank order in rotation (commit before "Slice fetch: bank arbiter
       serves the emptiest window first ...")
     - ``ERROR event 5, runs of 8: unsteered line 99 at 1016 points per
       1,024 cycles``, ``BENCH FAIL``
   * - Window-fill order, nine entries (commit "README: make
       bursty-campaign and grt-slice ...")
     - ``ERROR event 5, runs of 8: unsteered line 152 at 1020 points per
       1,024 cycles``, ``ERROR req_ready low in 1 cycles of unsteered lines
       with a credit held``, ``BENCH FAIL``
   * - Eleven entries (this change)
     - every bursty figure 1,024, latency 14, ``BENCH PASS``

The other eleven bench runs pass on the new RTL.

Campaigns
---------

``make bursty-campaign BURSTY_FROM=1 BURSTY_TO=250 BURSTY_EVENTS=400``
reads 100,000 narrow-first events with runs of 8. The first two rows used the
bench before its bursty state was separated (the events differ from the
others'); the last two use this bench.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - RTL
     - Events
     - Result
   * - Ten entries, former bench
     - 100,000
     - 1 event lost a cycle in an unsteered line (1,020 per 1,024); 4 read
       an unsteered latency of 15 cycles
   * - Eleven entries, former bench
     - 100,000
     - none lost a cycle; the same 4 read a latency of 15 cycles
   * - Nine entries, this bench
     - 40,000 (seeds 1 to 100)
     - 13 events lost a cycle
   * - Eleven entries, this bench
     - 100,000
     - none lost a cycle; 1 read an unsteered latency of 15 cycles (seed
       142, event 402)

A latency of 15 cycles is a slice three cycles behind in a line after bank
conflicts. The specification bounds the request-to-sample latency at 14 cycles
without bank conflicts, and the bench's bursty run holds every event to 14, so
the campaign still ends ``bursty campaign: 1 failing events of 100000
narrow-first events``; that event is a listed miss of the bench's bound, not of
the unsteered rate.

Decoders
--------

The bursty run at seeds 1 to 100 (``+test=bursty``, eight narrow-first events
a seed), the workload run and a synthesis of the slice (cells without buffers
and ties, gates from 16 flops) at each ``DECODERS`` setting, on this RTL:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - ``DECODERS``
     - Bursty run
     - Slice cells
   * - 4
     - fails at 8 of 100 seeds (unsteered down to 1,016, latency up to 16);
       the throughput run fails (steps of 3 on narrow blocks at 731, below
       800)
     - 68,512
   * - 5
     - passes at 100 of 100 seeds, every line at 1,024, latency up to 14
     - 71,124
   * - 6
     - the same as 5
     - 74,451
   * - 7
     - the same as 5
     - 75,528
   * - 8
     - the same as 5
     - 80,311

The workload run gives 1,024 unsteered, 1,024 steered and a latency of 12
cycles at every setting.

Not done
--------

The cause is covered, not removed: a slice that loses four cycles in one line
would still drop ``req_ready``, and none did in the 200,000 events above. No
campaign was run with runs of 2 or 4 positions on this RTL beyond the bench's
own events.
