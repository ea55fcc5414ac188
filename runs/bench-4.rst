Testbench, bursty events that start narrow
==========================================

The bench's bursty run and the slice's bank order (review row S40). Simulations
were built with Verilator as the bench check builds them. The closing bench
check is ``signoff run signoff/cfs_top.toml --only lock,design,bench`` at
commit "Bench: the throughput run takes its bursty events from a seed of their
own (37) ...": 16 of 16 items passed, 36 s.

The case
--------

The bursty events of ``+test=bursty`` started every channel on a wide run. With
the runs of 8 starting narrow instead, the decoders reach every wide run at the
slot limit with full windows, and all four groups of a slice enter it in the
same cycle. A group on wide blocks decodes one block a cycle, which is what an
unsteered line takes, and needs about 1.7 words a cycle from the eight banks
that it shares with three other groups. Traced at seed 22 (bank order in
rotation): a group lost its first word in several cycles running to the
neighbours' fetches, its window ran dry, the read side waited for it twice in
one line, and ``req_ready`` fell for one cycle with a credit held.

The bank arbiter now serves the groups in order of window fill (words fetched
or asked for from the cursor word on), emptiest first, ties in rotating order,
from a registered order (``cfs_fill_arbiter.v``, ``cfs_fill_group.v``).

The test
--------

``run_bursty`` reads one wide-first event per run length (2, 4, 8) and then
``+narrow_events=N`` narrow-first events with runs of 8 (default 8), each with
the five workload lines at start group 0, 63 credits held and no event filling,
and fails on an unsteered line under 1,024 points per 1,024 cycles, a steered
one under 960, an unsteered latency over 14 cycles, or any cycle with
``req_ready`` low inside an unsteered line while a credit is held. In the
throughput run (``+test=throughput``) the bursty events take their data from
seed 37 (``+bursty_seed``). The sign-off bench allows 12 runs, so the case
could not have a run of its own.

``+test=throughput +seed=2`` on the RTL of commit "README: reflow ..." with
this bench::

    [97300] ERROR event 7, runs of 8: unsteered line 107 at 1020 points per 1,024 cycles, below 1024
    [109386] ERROR req_ready low in 1 cycles of unsteered lines with a credit held
    BENCH FAIL

and on the current RTL it passes (every bursty figure 1,024, latency 12).

Campaigns
---------

``make bursty-campaign`` (``scripts/bursty_campaign.sh``; ``BURSTY_FROM``,
``BURSTY_TO``, ``BURSTY_EVENTS``) runs the bursty run over many seeds and fails
on any failing event. The figures below came from the same runs made by hand
before the script existed; the script reproduces seed 53's failure at event 31.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - RTL
     - Events read (runs of 8, narrow first)
     - Events with a lost cycle
   * - Bank order in rotation (former)
     - 2,240 (seeds 1 to 56, 40 each) and 400 (seeds 1 to 400, one each)
     - 11 and 4: about one event in 200
   * - Window fill first (current)
     - 10,000 (25 seeds of 400: 2 to 13, 21 to 27, 51 to 56)
     - 2: seed 2 event 196, seed 53 event 31
   * - Window fill first, with a group whose first word was refused going
       first (tried, not kept)
     - 8,400 (21 seeds of 400)
     - 2 (seeds 34 and 37)
   * - Lead over the read side in blocks first (tried, not kept)
     - 2,800 (7 seeds of 400)
     - 2 (seeds 21 and 23)

The current RTL also passed 3,500 narrow-first events with runs of 8, 500 with
runs of 4 and 500 with runs of 2 in an earlier form of the test, and the
bench's other runs at seeds 1 to 3.

The cause is reduced about thirty-fold, not removed: at seed 2 event 196 a
slice's group entered a wide run with its window full and lost its grants in
three cycles running to groups whose windows were emptier, since all four
groups were on wide blocks at once and the eight banks gave about seven words a
cycle against the four groups' need of about seven. The slot limit caps the
decoders' lead at four positions, and the window at eight words, so a group
that falls behind on a wide run cannot catch up inside it. Issue 26 stays open
on this.
