Rosinweed-CFS specification
===========================

Rosinweed-CFS is the compressed receive frame store of an ultrasound
beamformer. It holds two transmit events of 64 channels by 512 samples of 14
bits, compressed losslessly into banks sized for 1.75:1, and returns 64 samples
for each focal point at 1.06 GHz. The chip carries two stores, one for each
64-element half of the aperture. What you see at the ports and registers, the
link formats between the levels, the request format, the reset lengths and the
ring are given in the Rosinweed-CFS interface document, and this document does
not repeat them. It gives the structure, the timing plan and the floorplan
behind them.

Levels
------

The design is a top level with two hardened partitions. The slice is hardened
once and placed four times, and the top instantiates it with no parameter
override.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 38 20

   * - Level
     - Module
     - Copies
     - SRAMs
     - Top routing layer
   * - top
     - ``cfs_top``
     - 1
     - none of its own
     - M7
   * - encoder
     - ``cfs_encoder``
     - 1
     - 2 x ``fakeram7_64x256``
     - M6
   * - slice
     - ``cfs_slice``
     - 4
     - 8 x ``fakeram_256x64``, 1 x ``fakeram7_64x256``
     - M6

The first plan counted about 125,000 cells (top 9,000, encoder 20,000, slice
24,000). The first synthesis gives about 391,000 cells and 38 SRAMs for the
store (four slices, the encoder and the top's own cells), so the planned size
is corrected to the counts in the table below. The top's count is a Yosys
mapping with the partitions as black boxes, before port buffers and repair, and
is an estimate. The flops explain most of the growth. At that synthesis, with
three slots a channel and ``DECODERS`` at 6, a slice held 5,404 flops of slots,
3,048 of decoder pipelines, 2,905 of group windows and 1,792 of output queue,
and an encoder lane about 2,800. The slice now has four slots a channel (7,168
slot flops) and five decoders.

The sign-off size check keeps its locked figures: 18,000 cells for the top,
40,000 for the encoder and 48,000 for the slice, and a synthesized level may
reach 1.5 times that (27,000, 60,000 and 72,000). At the first synthesis the
slice was over its bar by 12,314 cells. With clock gates inferred for every
enable of 16 flops or more, the slice synthesizes to 71,124 cells without
buffers and ties (runs/bench-5.rst), and with gates from 32 flops the encoder
synthesizes to 48,749.

The slice parameter ``DECODERS`` (block decoders per slice) is 5 and may be
set from 4 to 8. Five is the smallest setting that holds the throughput
targets, and the reason is given under Throughput.

.. list-table:: First synthesis counts
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Cells
     - Flops
     - Clock gates
     - ``DECODERS``
   * - ``cfs_top`` (own, estimate)
     - 3,224
     - 2,358
     - 10
     - 
   * - ``cfs_encoder``
     - 50,691
     - 11,469
     - 125
     - 
   * - ``cfs_slice``
     - 84,314
     - 15,786
     - 165
     - 6

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 14 26

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Reaches
   * - core
     - ``clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - every level
   * - register ring
     - ``ring_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 10 ns
     - every level

The design has two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1 and both clocks run at 100 MHz. Setup uncertainty is 28 ps and
hold uncertainty 10 ps in both modes. Setup is signed off at the slow corner
(SS, 0.63 V, 100 C) and hold at the slow and fast corners.

Register values cross between the clocks only through the ring stations, with
a four-phase handshake over two-flop synchronizers. Every other path stays in
one clock domain.

Resets
~~~~~~

The top synchronizes ``rst_n`` into the ``clk`` domain and ``ring_rst_n`` into
the ``ring_clk`` domain, each with a two-flop synchronizer. The synchronized
reset then passes one distribution register in the top and the reset pin
register of each partition. The top's own logic takes it through the same
number of stages, and every level enters and leaves a reset in the same
cycle. The reset leaves the pin registers four edges after the synchronizer
first samples the change and acts at the next edge, within the six cycles that
the interface document allows (Resets). Every reset is synchronous and active
high below the synchronizer, because no ASAP7 scan flop has an asynchronous
reset.

Clock gating
~~~~~~~~~~~~

Each partition's clock tree starts at a root clock gate next to its clock pin,
and each bank SRAM of a slice, with its address and data registers, has
its own gate enabled by that bank's access. Only the pin registers, the ring
station and the logic that wakes the root gate run on the free clock. The
gather registers of the top are gated by their valid. This lets an idle slice
or encoder stop its clock near the root.

Synthesis infers a clock gate for every other register enable of 16 flops or
more in the slice and 32 in the encoder, with its test pin on ``scan_en``, and
smaller enables stay load muxes.
The tree builder puts clock gates on a tree of their own, so after the tree
each gated branch is lined up with the free tree's port registers (see below).

Each SRAM clock pin is taken off its net before the tree is built and joined to
the register tree after it (a bank SRAM to its bank gate, a transpose SRAM to
the leaf nearest to its pin), because the tree builder would otherwise give the
SRAMs a tree of their own, clocked well ahead of the flops that they talk to.
After the tree, the scan chains are stitched again with the flops of each
clock leaf together, so that few scan links cross between leaves.

The tree builder balances a gate's branch against the free tree only coarsely.
In the first routed top, the registers behind the request and gather gates
were clocked 100 to 190 ps ahead of the free tree, which put the port
registers 180 ps apart. At every level, each gate whose registers are early
therefore gets a short chain of buffers ahead of its clock pin after the tree
is built, until its registers meet the mean arrival of the port registers on
the free tree (``flow/common/gate_balance.tcl``). The top's request entries to
the slices load on a mux rather than behind a gate, because a gate at the root
of the top's tree is clocked about 400 ps ahead of the registers that decide
its enable.

Every clock gate is opened by any of these:

* its own enable,
* the reset of its domain, so that flops behind a closed gate are reset too,
* CONTROL.clock_force of its level,
* ``scan_en`` on the gate's test enable.

Data flow
---------

The four sample streams enter the encoder, which takes one beat of every
stream in each cycle (16 samples). It forms residuals on entry and writes one
256-bit row a cycle into one of its two transpose SRAMs, which alternate every
eight sample indices. The other SRAM is read a row a cycle, so that after eight
reads each of four lanes holds the four channel blocks of one group. Each lane
packs its blocks into the 64-bit words of that group's stream and sends them
over its write link to its slice, followed by the line-offset entries of every
32-sample group and an end-of-event word.

A lane has no link queue. Its merge stage feeds the lane's output pin register
directly, and a block that fills two words holds the lane pipeline for one
cycle. A 32-sample group of one lane takes 128 cycles of input (four beats per
sample index). At the widest data its 64 blocks (channel 0 at W = 14, channels
1 to 3 at W = 15) fill 7,808 bits, or 122 stream words, and 8 table words
follow, 130 words in all, more than the lane can send in that time. A lane
that falls behind stalls the transpose reads, and ``smp_ready`` falls until the
lane catches up, so no word is lost.

A slice writes stream words into its banks and table words into its line-offset
table. For reading, each group has a fetch engine that reads its stream's words
once and in order into a word window of eight words. The bank arbiter grants
fetches and encoder writes from registered requests, with no bank used twice in
a cycle.
The crossbar takes words from the bank pin edges to the windows and blocks from
the windows to the ``DECODERS`` block decoders, which are shared by the four
groups. Channels 1 to 3 are rebuilt from channel 0 before they are written into
the slots, and a slot always holds 14-bit samples.

The top accepts a request while it holds an output credit and every slice has
room in its request queue, and broadcasts to each slice its 32 step bits and
the control bits. Each slice updates its indices, waits until every sample that
the point needs is decoded, copies the 16 samples into its output queue, frees
the slots that no later point needs and reports the point ready. Once all four
slices have reported a point, the top issues it, which pops the four output
queues in the same cycle, and the gather pipeline brings the 896 bits to the
output register with the same number of stages from every slice.

Storage
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Store
     - Size
   * - Group stream
     - 256 words of 64 bits (16,384 bits) for each event. The raw group is
       4 x 512 x 14 = 28,672 bits, which gives the 1.75:1 ratio. The average
       block may then take 64 bits, which is W = 7.5 on average.
   * - Slice banks
     - 1,024 words for each event (four groups), 2,048 for both events, in
       eight banks of 256 rows.
   * - Line-offset table
     - 2 events x 16 groups x 16 channels x 32 bits = 16,384 bits, in 64 rows
       of 256 bits (eight channels a row).
   * - Slots
     - 16 channels x 4 slots x 8 samples x 14 bits = 7,168 bits.
   * - Output queue
     - 8 points x 224 bits.

Depths
~~~~~~

**Slots.** A point may spread the indices of a group over at most 16 samples
above the lowest index L. The block positions that it touches run from
``floor(L/8)`` to ``floor((L+16)/8)``, at most three positions. A spread of 17
could touch four positions, which is why 16 is the limit.

Three slots would hold every point, but they leave the decoders too little
look-ahead. At the workload's spread of 10 a group's indices lie across two of
three slots, so one position of look-ahead is left, three cycles at two samples
a point. The loop from a freed slot to a written one takes seven cycles (in 81%
of positions, eight in 18% and nine in 1%), so points waited on decode in every
slice. Each channel therefore has four slots of eight samples, and position q
is written into slot q mod 4 while q is below the slot limit, four positions
above the lowest block of the head point. The read side forms the limit beside
its lowest-block select and registers it, so a freed slot reaches the fill
groups one cycle after the copy. A channel's samples count as decoded once the
group's count of decoded blocks covers them, because a group's blocks leave the
decoders in stream order, four to a position.

**Request queue.** A request accepted in cycle 0 reaches the slice's pin
register at edge 3 and frees its entry at the copy, which loads the ``rq_free``
pin register at edge 6. The top registers the pulse at edge 7, 800 um from the
far slices, counts it into its room and can raise ``req_ready`` for cycle 8.
Eight requests are therefore in flight at one point a cycle, and the queue
holds 11, which leaves three entries of margin. A slice that waits a cycle for
decoded samples stays a cycle behind for the rest of the line, since it copies
at most one point a cycle, so the margin is the number of such cycles that one
slice can lose in a line before ``req_ready`` drops. On bursty data whose
wide runs start after narrow ones, a group that loses its bank grants on a
wide run cannot catch up inside it (see Throughput). With nine entries a slice
lost two cycles in a line in about one such event in 3,000, and over 100,000
such events with eleven entries none lost four and one lost three
(runs/bench-5.rst). The ``queue_margin`` run reads three unsteered lines from
each of 24 events and fails on any cycle in which ``req_ready`` is low while a
credit is held, as does the throughput run's bursty part.

**Output queue.** A point enters the queue at the copy (edge 6) and leaves at
the read into the gather pin register (edge 10), after the top has registered
``rd_ready`` (edge 7) and decided the issue (edge 8). The room check counts the
issue pin register, so a copy can take the room freed at edge 10 and four
entries keep one point a cycle. The other four let a slice run ahead while
another slice waits for a bank.

**Line setup.** The top registers ``setup_done`` like ``rq_free``, which adds
one cycle to every line setup. The ``lines`` run measures 30 cycles at start
group 0 against the bound of 64.

**Word window.** The widest block (channel 1 to 3 at W = 15, 124 bits) can
touch three words, and the decoders see the three words at the window's cursor
for the next one or two blocks. The window decodes block by block and releases
words as the cursor passes them, so it need not hold the nine words of a whole
position. It holds eight words for each group, and the fetch engine runs up to
eight words ahead of the cursor, which covers the words in flight (registered
request and grant, SRAM read). The SRAM's output goes straight into the window
registers, so a word is usable three cycles after its request. At W = 13 to 14
a group reads about 1.7 words a cycle, and with an SRAM output register as a
fourth cycle the eight words left too few ahead of the cursor.

Latency
~~~~~~~

The pipeline below gives the latency that the interface document bounds. The
edges are counted from the end of the acceptance cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Register
     - Level
   * - 1
     - Request register, next to the request pins
     - top
   * - 2
     - Broadcast register
     - top
   * - 3
     - Request pin register
     - slice
   * - 4
     - Index update (an empty request queue is passed by)
     - slice
   * - 5
     - Check stage (window, spread and sample select)
     - slice
   * - 6
     - Copy into the output queue after the ready check, and the ready pin
       register (``rd_ready``)
     - slice
   * - 7
     - Ready register, which takes ``rd_ready`` 400 um from the far slices
     - top
   * - 8
     - Issue decision (``iss_pop``)
     - top
   * - 9
     - Issue pin register
     - slice
   * - 10
     - Output queue read into the gather pin register (``ga_data``)
     - slice
   * - 11
     - Gather stage
     - top
   * - 12
     - Output register (``out_valid``, ``out_data``)
     - top

The slice may use up to three edges from its request pin register to its ready
pin register (edges 4 to 6), never more. The built pipeline takes 12 cycles
against the bound of 14. An extra request stage in the ECO revision would make
it 13, so one cycle stays spare. The first point of a line has the same
latency, because its line is set up before it is accepted. Points that wait in
a slice for decoded samples take longer. The workload run measured 12 cycles on
unsteered lines (see Throughput).

An event's buffer becomes READABLE at most 77 cycles after its last beat is
taken (the interface's bound), counted along the fill path. The join takes the
last beat one cycle after the sample port, since each two-entry stream buffer
holds at most one older beat then. The sets of positions 61 to 63 leave the
transpose SRAMs eight rows each, ten cycles after their read starts, and the
lane packs each set's four blocks at one a cycle with at most one held cycle
before a block that crosses into a third word, so the last set has left the
lane at most 51 cycles after the beat. The event's tail (four flush steps,
eight table words, up to three held cycles and the finish step) takes 17
cycles, and the end-of-event report reaches the top's buffer state through 9
register stages (issue token, two place stages, the encoder's link pin, the
slice's write pin, ``eoe_valid`` and its pin, the top's ``ended`` and state
registers). A dropped event skips the flush and the table. Over 825 events of
the bench's runs and of wide-tailed events (read with a probe, not a bench
check), the longest was 70 cycles, on fitting events wide at their end, and
dropped events took 48 to 53.

Throughput
~~~~~~~~~~

The steps of an unsteered line are 1 or 2, and a slice must decode up to two
samples of every channel a cycle. Each group then finishes a block position
(four blocks) every four cycles, which is 4 blocks a cycle for the slice. At
the average W of 7.5 a group reads one word a cycle, and the four groups use 4
of the 8 bank accesses of a cycle.

The ``DECODERS`` decoders form four units, ``DECODERS`` - 4 pairs and the rest
single decoders, so every group that can decode gets a unit in every cycle. A
pair decodes a second block only when both blocks lie in the group's three-word
view, which two blocks wider than about W = 11 never do, so on wide blocks a
unit decodes one block a cycle, exactly the rate that an unsteered line needs.
Pairs go first to groups that can take two blocks, and they let the decoders
run ahead on narrow blocks up to the slot limit (see Depths). With only the
pairs and a single decoder as units (three units at 5 or 6 decoders), a group
on wide blocks got a decoder in about 84% of the cycles in which it wanted one.

On wide blocks a group also needs about 1.7 words a cycle (W = 13), and when
all four groups of a slice are on wide blocks at once they need about seven of
the eight bank accesses of a cycle. Each group asks for its next one or two
words, and a second word is granted only with the first, so a group whose
first word meets another group's on the same bank gets nothing in that cycle.
The bank arbiter therefore serves the groups in order of window fill (words
fetched or asked for from the cursor word on), emptiest first, ties in
rotating order, from an order registered in the cycle before. The decoders'
lead is capped by the slot limit and the window by eight words, so a group that
loses several cycles of grants on a wide run cannot catch up inside it, and
the slice stays behind for the rest of the line. The request queue's margin of
three entries (see Depths) covers a slice that falls up to three cycles behind.
Over 100,000 of the bursty events below that start narrow, no unsteered line
lost a cycle, and one event read an unsteered latency of 15 cycles, a slice
three cycles behind after bank conflicts (runs/bench-5.rst, review row S40).

Two runs measure throughput. The workload run (``+test=workload``) reads five
lines from each of two noise events while the next event fills. The throughput
run (``+test=throughput``) first reads three unsteered lines from each of 24
noise events with 63 credits held (see Depths, Request queue), and then reads
the five workload lines at start group 0 from bursty events, in which every
channel's block positions alternate between wide blocks (W = 12 to 14) and
narrow ones (W = 0 to 2), with every group's stream at most a sum of W of
1,900: three events that start wide, with runs of 2, 4 and 8 positions, then
eight events with runs of 8 that start narrow, all from a seed of their own
(50), and then the same from a second seed (47).
The figures below are from the bench check of the current RTL, in which every
output point matched the reference model.

.. list-table::
   :header-rows: 1
   :widths: 32 40 14 14

   * - Figure
     - Definition
     - Target
     - Measured
   * - ``FIGURE unsteered_points_per_1024``
     - Accepted requests per 1,024 cycles over the workload's unsteered lines,
       counted in each line from its first accepted request to its last.
     - at least 1,024
     - 1,024
   * - ``FIGURE steered40_points_per_1024``
     - The same over the workload's lines steered at 40 degrees.
     - at least 960
     - 1,024
   * - ``FIGURE latency_cycles``
     - The largest latency over the workload's unsteered lines.
     - at most 14
     - 12
   * - ``FIGURE line_setup_cycles``
     - The largest line setup, measured as the interface document states
       (Lines).
     - at most 64
     - 31
   * - ``FIGURE max_group_spread``
     - The largest in-group index spread of the workload lines.
     - at most 16
     - 10
   * - ``FIGURE burstyN_unsteered_points_per_1024``
     - The lowest unsteered line of the bursty events with runs of N positions
       (N = 2, 4, 8).
     - at least 1,024
     - 1,024
   * - ``FIGURE burstyN_steered40_points_per_1024``
     - The lowest steered line of the same events.
     - at least 960
     - 1,024
   * - ``FIGURE burstyN_latency_cycles``
     - The largest unsteered latency of the same event.
     - at most 14
     - 12 (N = 2), 13 (N = 4), 14 (N = 8)

Both runs have no stall cycle inside a line. Over seeds 1 to 24 the workload
gives 1,024, 1,024 and 12 cycles at every seed, and the throughput run passes
at every seed with the figures above. The bursty run alone (``+test=bursty``,
three wide-first and eight narrow-first events a seed) passes at seeds 1 to
100 with every line at 1,024 and the unsteered latency at most 14 cycles; the
longer campaigns of narrow-first events are in runs/bench-5.rst.

The table gives the bursty run at seeds 1 to 100 and a Yosys synthesis of the
slice through its flow (cells without buffers and ties as the sign-off size
check counts them, clock gates inferred for enables of 16 flops or more) for
each ``DECODERS`` setting, on the current RTL. The workload run gives 1,024,
1,024 and 12 cycles at every setting.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - ``DECODERS``
     - Bursty run
     - Slice cells
   * - 4
     - fails at 8 of 100 seeds, down to 1,016 unsteered and a latency of 16
       cycles; the throughput run fails (steps of 3 on narrow blocks at 731,
       below 800)
     - 68,512
   * - 5
     - passes at 100 of 100 seeds, every line at 1,024
     - 71,124
   * - 6
     - passes at 100 of 100 seeds, every line at 1,024
     - 74,451
   * - 7
     - passes at 100 of 100 seeds, every line at 1,024
     - 75,528
   * - 8
     - passes at 100 of 100 seeds, every line at 1,024
     - 80,311

Four decoders miss the unsteered target on bursty data, and six or more are
over the slice's bar of 72,000 cells, so ``DECODERS`` is 5. A slice that falls
behind on bursty data waits for window words, not for a decoder (traced at
seed 2, event 196, runs/bench-4.rst), so more decoders are not expected to
change the campaigns of runs/bench-5.rst, which ran at 5 only.

Workload geometry
~~~~~~~~~~~~~~~~~

The steps come from the geometry of one half aperture, as the testbench builds
it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Sampling rate fs
     - 40 MHz
   * - Speed of sound c
     - 1540 m/s
   * - Elements
     - 64 at a pitch p of 0.15 mm, element c at ``E_c = ((c - 31.5) p, 0)``
   * - Focal spacing d
     - c / fs = 38.5 um along the line
   * - Focal point n of a line
     - ``F_n = (x0, 5 mm) + n d (sin phi, cos phi)``, so every line starts
       5 mm deep
   * - Unsteered lines
     - phi = 0, at x0 = 0, -1.5 mm and +1.5 mm
   * - Steered lines
     - phi = +40 and -40 degrees, at x0 = 0

The delay of channel c at point n, in samples, is
``D_c(n) = (n d + |F_n - E_c|) fs / c``. The line start is point 0, with
step 0 at start group G, and every later point has the step
``round(D_c(n)) - round(D_c(n-1))``, so the index of channel c at point n is
``32G + round(D_c(n)) - round(D_c(0))``. A line ends at the point after which
the next point would take an index past 511. These lines reach an in-group
spread of at most 10 samples, within the limit of 16. The first plan estimated
that lines starting at the array face reach 12 samples unsteered and 20 at 40
degrees, which would set STATUS.spread_error. No run measures such lines.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 24 16 14 24

   * - Macro
     - Use
     - Outline (um)
     - Count
     - Pins
   * - ``fakeram_256x64``
     - banks of packed blocks
     - 16.72 x 42.0
     - 8 per slice, 32 in all
     - west edge, M4
   * - ``fakeram7_64x256``
     - transpose buffers (encoder), line-offset table (slice)
     - 33.25 x 46.8
     - 2 + 4
     - west edge, M4

The SRAMs are single-port. Their only timing view is typical, with a
clock-to-output of 218 ps and setup and hold of 50 ps. Sign-off derates them by
10% for that reason (240 ps and 55 ps). Every SRAM output is registered before
any logic. Every timing figure that rests on this view, and every power figure
that rests on the assumed macro power below, is an estimate.

Floorplan
---------

Outlines
~~~~~~~~

Utilization is the standard-cell area, taps included and fill excluded, over
the core area that the SRAMs leave free. The flow sets each partition's outline
by script from its synthesized area, at 48% in the slice (square, with 5% added
for placement repair) and 54% in the encoder (2:1), and adds a margin of four
rows around the core. The placed outlines below are the ones that the top is
built from.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - Slice
     - Encoder
   * - Synthesized cells (flops)
     - 84,314 (15,786)
     - 50,691 (11,469)
   * - SRAM area
     - 8 x 702.2 + 1,556.1 = 7,174 um2
     - 2 x 1,556.1 = 3,112 um2
   * - Target utilization
     - 48%
     - 54%
   * - Die, as placed
     - 188.8 x 189.0 um
     - 96.0 x 190.1 um
   * - Utilization after placement
     - 47.1%
     - 53.3%

The top is a 2:1 rectangle with its long axis east-west. The slice array is
2 x 188.8 + 12 = 389.6 um wide and 2 x 189.0 + 12 = 390.0 um tall. With a
12 um channel above and below it, the top is 414.0 um tall and 828.0 um wide.
The flow takes the exact figures from the partition abstracts and snaps them
to the row grid. The encoder (190.1 um) is shorter than the array, and the east
region keeps more than 300 um of the width east of the array.

Placement
~~~~~~~~~

The encoder stands against the west edge of the top behind the sample pins,
centred on the middle channel of the array, with its long axis north-south.
Its two transpose SRAMs are stacked north-south along its west side with their
pins facing east (mirrored east-west), 93.6 um of its height. The residual,
packing and link logic fills the strip east of them and the space north and
south.

The four slices form a 2 x 2 array east of the encoder, slices 0 and 1 in the
north row and slices 2 and 3 in the south row. The south row is mirrored
north-south, and no slice is mirrored east-west. The channels between the
encoder, the slices and the east region are 12 um wide, and no channel is
wider. The east region, from the array to the east edge, holds the top's logic.

In a slice the eight banks stand in four columns of two. The first and second
columns face each other, as do the third and fourth (the first and third are
mirrored east-west), so that the crossbar runs in the two channels between
facing pin edges, on M5 and M6 over the banks where needed. The SRAMs block M1
to M4 only. The decoders, slots and output queue sit between these channels and
the east pins, and the table beside the fetch engines.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Edge
     - Pins
   * - top
     - west
     - ``smp_*``
   * - top
     - east
     - ``req_*`` at the north end, ``out_*``
   * - top
     - north
     - ``req_*`` in the ECO revision only, above the request register
   * - top
     - south
     - clocks, resets, ``ring_*``, ``scan_*``
   * - encoder
     - west
     - ``smp_*``
   * - encoder
     - east, centred on the middle channel
     - ``wl_*``, ``ev_*``, ``buf_free``, with lanes 1 and 3 nearest the middle
   * - encoder
     - south
     - clocks, resets, ring, scan
   * - slice
     - east, north end
     - ``rq_*``, ``iss_pop``, ``rd_ready``, ``setup_done``, ``ga_*``,
       ``eoe_*``
   * - slice
     - west, south end
     - ``wl_*``
   * - slice
     - south
     - clocks, resets, ring, ``ring_station``, scan

After the mirror, every slice's clock, reset and ring pins face the middle
channel, and so do its write-link pins. The encoder reaches the west column
across its own channel and the east column through the middle channel. The east
column's gather and request pins face the east region directly. The west
column's turn north or south in the channel between the columns (M5, and M7
over the slices) and run east in the outer channel above or below the array on
M4 and M6.

Channel tracks
~~~~~~~~~~~~~~

At the array's east edge each outer channel carries the wires of one west
slice: 41 into it (``rq_*`` with 32 step bits, ``iss_pop``) and 231 out of it
(``ga_*`` with 224 data bits, ``rq_free``, ``rd_ready``, ``setup_done``,
``eoe_*``), 272 in all. M4 and M6 are the horizontal layers that the channel
can use (M7 is vertical in ASAP7, so nothing runs east-west over a slice).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Layer
     - Pitch
     - Tracks in 12 um
   * - M4
     - 0.048 um
     - 250
   * - M6
     - 0.064 um
     - 187
   * - Both
     - 
     - 437, of which 272 (62%) are used

The first global route of the top (runs/top-grt-1.rst) had no overflow and
counted 242 and 237 wires across the north and south outer channels, against
427 and 438 tracks of M4 and M6.

East region and ECO reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request register sits at the north-east corner of the east region, where
both the east pins and the north pins of the ECO revision reach it without a
new stage. The broadcast, credit counter, line setup, issue control and gather
stage sit beside it, and the output register stays within a few microns of the
east pins. The north edge keeps free pin tracks above the request register for
the 146 request pins (14 um at two M5 pitches), and spare cells are placed in
the east region. The east region is larger than its logic needs, because the
top's outline follows the 2:1 slot of the chip.

Port budgets
------------

Every partition input and output is registered next to its pin, and the top
times flop to flop. The budgets are input and output delays as a share of the
clock period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Budget
     - Reason
   * - Core-domain ports between levels
     - 70% in, 70% out
     - Each partition keeps 30% (283 ps) for a pin register next to its pin.
       Between two partitions the top wire gets the remaining 40% (377 ps),
       enough for the write link from the encoder to the east column, the
       longest wire between partitions. A top register gets 70% (660 ps),
       which covers the gather wire from a west slice to the east region.
   * - Encoder ``smp_*``
     - 50% in, 50% out
     - The encoder abuts the top's west pins, whose budget is 45%, and the
       top needs only 5% for the stub. The encoder keeps 50% because its sample
       inputs cross the transpose SRAMs to reach their registers.
   * - Ring ports of every level
     - 40% of 20 ns, in and out
     - Each level forwards a ring byte three ``ring_clk`` cycles later
       (input pin register, station, output pin register). A hop between
       levels is then a wire of a few hundred microns from one pin register
       to the next, far below the 12 ns that either side keeps. The top's ring
       budget is reused at every level, and the flat timing of the top checks
       the real hops.
   * - Top ``req_valid``, ``req_data``
     - 50% in
     - The ECO revision's budget, constrained in both revisions (see below).
   * - Top ``out_valid``, ``out_data``, ``out_active``
     - 52% out
     - As above.

The other ports of the top keep the specification's budgets: the sample
streams 45%, ``req_ready`` and the ring 40%, and ``out_credit`` 42%.

Power
-----

Grid and IR drop
~~~~~~~~~~~~~~~~

Partitions have rails on M1 and M2 and straps on M5 and M6, with M5 straps
crossing the SRAMs' M4 supply pins. The top has straps on M7 to M9 and joins
the partitions at their M6 straps. Its sources are placed where the chip's
supply pads would feed its straps.

The drops of the two levels add, so the 3% limit is split into 0.75% inside a
partition and 2.25% at the top. A partition is fed from the top at every
crossing of the top's straps with its M6 straps. Its drop therefore runs over
half a strap pitch and the via stack. The top carries the current of all five
partitions from its sources. Power is computed at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - 
     - Slice
     - Encoder
     - Top
   * - SRAM power (assumed 3 mW per 256x64, 4 mW per 64x256)
     - 8 x 3 + 4 = 28 mW
     - 2 x 4 = 8 mW
     - 4 x 28 + 8 = 120 mW
   * - SRAM current
     - 40 mA
     - 11 mA
     - 171 mA
   * - Drop allowed
     - 0.75%, 5.25 mV
     - 0.75%, 5.25 mV
     - 2.25%, 15.75 mV

The powers and currents are estimates, because the SRAM power is assumed. At
the placed slice outline the SRAMs alone put about 0.8 W/mm2 (28 mW over
188.8 x 189.0 um) under a slice, and the standard cells add to each of these
currents. No IR drop analysis has run yet at any level.

Power and Vt
~~~~~~~~~~~~

RVT is the primary flavour. SLVT is used only on paths that need it, on at most
32% of the cells of each level. The standard-cell power with the clocks running
and no traffic must stay at most 15% of the standard-cell power of the workload
run, because of the probe's thermal limit in freeze. The root and bank clock
gates are what keeps it there.

Scan
----

Every flop is a scan flop. Chains are stitched by location within each level,
8 chains on ``clk`` and 1 on ``ring_clk``, and never mix the two clocks. The
top joins chain i of every level, in ring order (encoder, slices 0 to 3, top),
between ``scan_in[i]`` and ``scan_out[i]``, with chain 8 on ``ring_clk``. No
chain ends on the first stage of a synchronizer. In RTL a partition ties its
``scan_out`` to 0 and leaves ``scan_in`` unread, and the flow stitches the
chains.

ECO revision
------------

Both revisions ship. In the ECO revision the request pins move to the north
edge at 50% input delay and the output delay of ``out_*`` rises to 52%. All
other pins stay. The clock tree is frozen. No clock buffer or gate may be
added, moved or resized, and new flops join existing clock leaves and scan
chains. At most 3% of the top's cells and 1% of each partition's cells may be
added or moved. At the first synthesis counts that is about 97 cells in the top
(an estimate, from 3,224), 507 in the encoder and 843 in a slice. SRAM
placement and outlines stay fixed.

The first revision's top is constrained at the ECO's budgets already, with
requests at 50% input delay and outputs at 52% in ``flow/cfs_top/func.sdc``,
and the output register drives the east pins directly, so that the ECO only
moves the request pins and their port buffers (about 146 cells) and reroutes.
The top is not yet placed, so neither budget has been timed. The 146 moved
cells are more than 3% of the top's estimated 3,224, and the allowance must be
counted again on the placed top, whose port buffers and repair add cells. Any
added register stage is an RTL patch under
``eco/`` that the build applies to a copy, and it must keep the latency within
14 cycles. The ECO has its own sign-off configuration with the same limits, a
table of what stays frozen and its own targets, and it reports its count of
cells added and moved.
