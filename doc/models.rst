Protocol models
===============

Two protocols of the store are model-checked with Murphi (the Rumur checker).
``model/murphi/events.m`` follows the event buffers from the encoder through
the write links and the slices to the top, and back to the encoder as
``buf_free``. ``model/murphi/read_pipeline.m`` follows one slice's read
pipeline cycle by cycle, from the request port to the consumer. Both are
checked at the smallest size at which requests collide, and every state of
that size is visited.

Running the models
------------------

``scripts/run_models.sh`` installs the ``rumur`` package if it is missing,
generates C for each model, compiles it with ``cc -O2 -mcx16`` and runs it with
a limit of 300 seconds on two threads. It prints the progress, the cover
counts and one PASS or FAIL line for each model, and it exits non-zero on an
error, a failed invariant, a stuck state, a liveness failure, a cover that
is never reached, or a time-out. Logs and binaries go to ``build/murphi/``.

.. code-block:: sh

   scripts/run_models.sh                     # both models
   scripts/run_models.sh read_pipeline       # one model
   VARIANT=EARLY_SETUP scripts/run_models.sh events

``VARIANT`` sets one of the wrong-variant switches of a model to true in a
copy of the model. Each switch is false in the model files.

Results
-------

Both runs used Rumur 2025.02.02 with two threads on the project machine. The
``read_pipeline`` runs were made with three slots a channel, before the design
took a fourth (see Pipeline model).

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 12 28

   * - Model
     - Switch
     - States
     - Time
     - Result
   * - ``events``
     - none
     - 9,597,286
     - 150 s
     - pass
   * - ``read_pipeline``
     - none
     - 5,109,488
     - 135 s
     - pass
   * - ``events``
     - ``RELEASE_AT_ACCEPT``
     - 8,128
     - 1 s
     - fails: a point is read from a FREE buffer
   * - ``events``
     - ``EARLY_SETUP``
     - 41,898
     - 1 s
     - fails: a line is set up on a released buffer
   * - ``read_pipeline``
     - ``FREE_FROM_LAST_COPIED``
     - 696,309
     - 8 s
     - fails: the head point can never be copied

The numbers of states for the failing runs are those explored up to the first
error, and they change a little from run to run because the two threads
race.

Event model
-----------

The model contains the encoder, two slices and the top, with two buffers.
Every pair of units is joined by a channel with an unbounded delay, so
messages on different channels arrive in any order. The lanes to the slices
and the ``ev_start``/``ev_done`` path are FIFOs. The pulses from the slices
(``eoe``, ``setup_done``, ``rd_ready``, ``rq_free``) and ``iss_pop`` are
counted, so they may overtake each other. ``buf_free`` is a level that the
encoder samples late.

.. list-table:: Size of the event model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Buffers, slices (lanes)
     - 2, 2
     - 2, 4
   * - Stream words on a lane per event
     - 1 or 2
     - up to 1,024 and 16 table rows
   * - Request queue, output queue per slice
     - 2, 1
     - 8, 8
   * - Points per line, lines per read pass
     - 1 or 2, 1 or 2
     - any
   * - Points accepted and not yet issued
     - up to 2
     - up to 63 (credits)

The encoder fills buffer 0 and 1 in turn. Any event may overflow while a lane
still packs it, and the lanes then send only their end-of-event word. The top
sets a line up on the read buffer, accepts one or two points, marks the last
point of a read pass with release, and frees the buffer when that point is
issued. Slices are a symmetric type, so the checker visits one of each pair of
mirror states.

A message that its receiver does not expect in its state stops the run. The
model also checks:

- The encoder starts only a FREE buffer, and a word is written only while its
  buffer is FILLING or FULL and belongs to the current fill of it.
- A line setup and a point read only a READABLE buffer, and a point reads the
  buffer of its own line.
- A release frees exactly the read buffer, and only while it is READABLE. The
  read buffer is the oldest buffer that is not FREE.
- A READABLE buffer has the end-of-event word of every slice, and no word of it
  is still on a lane.
- The top's request queue room is exact (room, entries and ``rq_free`` pulses
  in flight add up to the depth), and ``iss_pop`` never reaches an empty
  output queue.
- No state is stuck. Liveness is not run on this model, because the proof
  does not finish within the limit at this size. Every cycle of the state
  graph passes a release, since events, lines and points are bounded between
  releases, so a state that is not stuck goes on to the next release.

What it leaves out: credits and the consumer (the limit of two points in
flight takes their place), sample data, table words (they behave as stream
words on the lane), resets, the ring, the register flags, and the content of
requests other than release.

Pipeline model
--------------

The model is one slice with one group of two channels, and the top and the
consumer around it, advanced one clock cycle per step. Each step picks the
inputs of the cycle: a request at the port and its line_end bit, the start
group of a setup, whether the decoder finishes a position, whether the line's
buffer is dropped, and whether the consumer frees an entry and returns its
credit. The steps of a point are picked as it reaches the head of the request
queue, in a separate step that only chooses the data of the next cycle, to
keep the branching down.

.. list-table:: Size of the pipeline model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Groups, channels per group
     - 1, 2
     - 4, 4
   * - Samples per block, block positions
     - 4, 6
     - 8, 64
   * - Spread limit (two blocks)
     - 8
     - 16
   * - Start groups, positions per start group
     - 2, 4
     - 16, 4
   * - Steps
     - 0 to 3
     - 0 to 3
   * - Request queue, output queue, credits
     - 3, 2, 3
     - 8, 8, 63

Every sample count of the model is half that of the design, so an index of i
in the model is 2i in the design. The model contains:

- The top. It sends a setup entry while a request waits between lines, moves
  into the line on ``setup_done``, accepts points while ``req_ready`` is high,
  and pops the output queue while it has counted a ``rd_ready``. ``req_ready``
  is a register, set from the credit and room counts after this cycle's
  acceptance and without the pulses arriving in this cycle.
- One pin register each way (``rq``, ``rq_free``, ``rd_ready``,
  ``setup_done``, ``iss_pop`` and the gathered output).
- The request queue. A setup entry at its head sets ``free_position`` and
  ``decoded_position`` to the start position, empties the slots and waits for
  ``setup_done`` (at once for a dropped buffer). A point at its head gets its
  indices (line start: 32G plus the step, scaled; otherwise the sum, ended at
  512 scaled), is checked for ready against ``decoded_position`` and the
  output queue, and is copied from the slots.
- ``free_position``, which follows the lowest live index of the head point,
  also while that point waits, and is 64 (scaled 6) when every channel has
  ended.
- The decoder, which writes position q into slot q mod 3 only while
  q < ``free_position`` + 3 and q is a valid position.

The model checks:

- Data: every sample copied comes from a slot that holds its block position,
  and the decoder never overwrites a slot that the head point still needs.
  Points behind the head need only positions at or above the head's lowest
  block, so the check on the head covers them.
- Order: points carry a tag from acceptance, and they leave the store in tag
  order.
- ``free_position`` never falls inside a line, and the decoder stays within
  three positions of it.
- Credits are conserved (the top's count, credits in flight, points in the
  store and in the consumer add up to the consumer's entries), and the request
  queue never overflows.
- A waiting head point needs only positions below ``free_position`` + 3, and
  the setup target, min(4G + 3, 64), is within the window that setup opens.
- Liveness: from every state, a state is reachable in which no head point
  waits. With the decoder and the consumer working on, the pipeline therefore
  never hangs.

Covers show that the run reaches a head point that needs ``free_position`` +
2, a spread of exactly the limit, a spread above it (those channels read zero
and the point does not wait), one channel ended while the other is live, and
a head point that waits for output-queue room.

What it leaves out: the other groups and channels (each group has its own
window, and the ready check is a conjunction over groups), bank conflicts, the
fetch engines and decoder sharing (the decoder finishes a whole position in
any cycle or not at all), decoding in pieces, the extra register stages of the
top (they lengthen the loops but do not change the counts), buffer states
(the line's buffer is READABLE, and the event model covers the rest), the
index_end and spread_error flags, and the ring.

Note that the design now has four slots a channel, and its decoder writes
position q into slot q mod 4 while q < ``free_position`` + 4. The model keeps
three slots, the design's former count scaled to its window, and it has not
been rerun with four. Its results, its covers and rule 8 below are therefore
those of three slots. The design also counts a channel as decoded once its
group's count of decoded blocks covers it, where the model waits for a whole
position, and forms the slot limit in the read side beside the head point's
lowest block. The model has not been rerun with either.

What the specification must say
-------------------------------

The models pass only with the following rules. Each one must be kept by the
RTL and stated in the specification.

1. An end-of-event report may reach the top while its buffer is still
   FILLING, because a dropped event sends its end word at once. The top counts
   end-of-event reports in FILLING and FULL and moves the buffer to READABLE
   at ``ev_done`` when every slice has reported, or at the last report in
   FULL. A report in FREE or READABLE is an error.
2. ``ev_start`` must reach the top's buffer state before any end-of-event
   report of that event. The model takes this from the encoder's timing (the
   first word of an event follows its first 32 beats, and a dropped event
   must pack a block before it overflows).
3. ``buf_free`` reaches the encoder late, and the encoder trusts it. The path
   from a change of buffer state to the encoder's view of ``buf_free`` must be
   shorter than a fill (2,048 cycles), so that the encoder sees the level low
   before it can finish the buffer and come back to it.
4. A buffer returns to FREE when the point that carries release is issued,
   never when it is accepted. Points accepted before it are still read from
   the buffer until then.
5. After the release point is accepted, the top sends no setup for the next
   line until that point has been issued, because the read buffer changes at
   that issue. "The read buffer is READABLE" must be checked after the change.
6. ``free_position`` of a group is taken from the head point (the oldest point
   not yet copied), including while it waits. Taking it from the last copied
   point hangs the store.
7. ``free_position`` may lag the head point by one cycle (the model updates it
   at the end of the cycle in which the head is indexed). The head then waits
   at most one cycle for the window to move, and nothing is overwritten.
8. A head point whose spread is within the limit needs at most the positions
   ``free_position`` to ``free_position`` + 2, so the decoder rule
   q < ``free_position`` + 3 always lets it finish. Channels beyond the limit
   read zero and are left out of the ready check.
9. The output queue fills only when the credits exceed its depth and the
   request queue is deep enough to hold points across the ``rq_free`` round
   trip. With a two-entry request queue the model never filled it, so the
   model uses three. In the design (63 credits, eight-entry queues) it fills,
   so the stall on output-queue room must be built and tested.

The event interface defines ``ev_dropped`` with ``ev_done``. An overflow found
while packing the last block position happens after the last beat, so either
``ev_done`` waits for the packers or ``ev_dropped`` cannot be set for such an
event. The event model does not use ``ev_dropped``. It takes the dropped state
from the slices' end-of-event words, and the top needs nothing more.

Counterexamples
---------------

The models found no error in the design. Each wrong variant gives one
counterexample, and each one should be reproduced by a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Switch
     - Counterexample
     - Testbench case
   * - ``RELEASE_AT_ACCEPT``
     - A one-point read pass ends with release, the buffer is freed at
       acceptance, and a slice then reads that point from a FREE buffer.
     - Accept a release point while the next event waits at the sample ports,
       and check that the buffer stays READABLE in STATUS until that point is
       on ``out_data`` and that the point returns the old event's samples.
   * - ``EARLY_SETUP``
     - The top sets the next line up on the buffer that the release point is
       about to free, and the slices set it up after the buffer has become
       FREE.
     - Send a release point followed at once by a line start while the next
       event is READABLE, and check that the new line returns the next event's
       samples.
   * - ``FREE_FROM_LAST_COPIED``
     - After a copy leaves ``free_position`` at a, the next point has its
       lowest channel in block a + 1 and another at the spread limit in block
       a + 3, which the decoder may not write, so the point never becomes
       ready.
     - In one group, run a channel to index 7 and another to 21, then step
       them by 1 and 3 (indices 8 and 24), and check that the point leaves
       within the latency bound and the line goes on.
