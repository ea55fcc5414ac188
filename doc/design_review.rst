Rosinweed-CFS design review
===========================

The plan of the frame store was worked through with concrete cases for area,
pins, timing budgets, clocks, power and its own hazards, and each fault below
was shown with a failing case before the plan was fixed. R1 to R17 were found
in the first plan. S1 to S5 were found later in the slice, the request
protocol and the top's port timing, and S6 onwards in the layout runs.

The last column names what checks each fix. Testbench runs are named by their
``+test=`` name (tests/cases/README.rst), protocol models by their file in
``model/murphi/`` (doc/models.rst), and layout runs by their record in
``runs/``. A row that no run checks yet says so. The ``read_pipeline`` model
was checked with three slots a channel, and it has not been rerun with the four
slots of the built design.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A line start reached the slices before any table row or first block was
       read, so the first point of a line came out 15 to 19 cycles after
       acceptance (about 30 at group 0) and each line lost 8 to 21 issue
       cycles.
     - serious
     - The line is set up while its first request waits at the port, and the
       request is accepted only when every slice reports the setup done. The
       cost shows as ``req_ready`` low, within the line setup bound.
     - ``lines`` fails a first point later than 14 cycles or a setup longer
       than 64 cycles at every start group. ``workload`` measured a largest
       setup of 32 cycles (bench-2). ``read_pipeline`` checks that the setup
       target lies in the window that setup opens (three slots).
   * - R2
     - Every group stream began in bank 0, so the 16 first fetches of a line at
       group 0 queued on one bank for 16 cycles.
     - serious
     - Word a of group j is placed in bank (a mod 8 + 2j) mod 8, so the groups
       start in different banks.
     - ``lines`` starts a line at every group G = 0 to 15 and measures the
       setup at group 0 (``line_setup_group0_cycles``, 32 cycles against 64
       in bench-2).
   * - R3
     - Fetching whole blocks read every word shared by two blocks twice, about
       1.98 reads per block, so eight banks could feed only about four
       decoders, and step 2 on every channel needed 8.4 accesses a cycle.
     - serious
     - Each group's fetch engine reads its stream once, in order, into a word
       window.
     - ``workload`` throughput figures, met in bench-2 with 1,024 unsteered
       and 1,024 steered points per 1,024 cycles against 1,024 and 960. The
       shortfall of bench-1 (917 and 781) was points waiting on decode, which
       the fourth slot removed (R5).
   * - R4
     - Fixed channel regions of 112 and 48 words dropped events that fit
       (channel 0 at W = 8 with the others at W = 7 uses 248 of 256 words),
       and channel 0 at W = 14 alone needs 116 words.
     - serious
     - A four-channel group is one 256-word stream in block order, and an
       event overflows only when a group's stream passes 256 words.
     - ``overflow`` reads back a group stream of exactly 16,384 bits with
       full-scale channel 0, and checks that the same event one block bit
       over is dropped and reads zeros.
   * - R5
     - Slots freed by the index that ran ahead of issue could be refilled
       before the older point was issued, which returned a wrong sample, and
       three slots then held a channel near 2 samples a point.
     - serious
     - A slice copies a point's 16 samples into its output queue when it
       reports the point ready, and frees slots only then. Issue pops the
       output queues. Each channel has four slots, which keep seven cycles of
       decode look-ahead at the workload's spread of 10, where three slots
       kept three cycles against a seven-cycle refill loop.
     - ``slow_slice`` (slice 1 wide and read with steps 2 and 3, so that it
       falls behind the others) and ``random`` (seeds 1 and 2) compare every
       point with the model, and pass with four slots (bench-2). The
       ``workload`` run of bench-2 meets its rate and latency targets.
       ``read_pipeline`` checks that the decoder never overwrites a slot that
       the head point needs, with three slots. It has not been rerun with
       four.
   * - R6
     - Step 0 on channel 0 with step 3 on channels 1 to 3 kept channel 0's
       slots full while the others needed its next block, and the slice hung.
     - serious
     - The spread inside a group is limited to 16 samples. A larger spread
       sets spread_error and returns zero for the channels outside the window,
       and the store never stops.
     - ``spread`` reads a spread of 16 normally, and a spread of 17 returns
       zero above the window and sets spread_error of slice 1 only. It also
       holds channel 0 while channels 1 to 3 step by 3, with no hang. It
       passes with four slots (bench-2). ``read_pipeline`` covers a spread at
       and above the limit and checks that the modelled pipeline never hangs,
       with three slots. It has not been rerun with four.
   * - R7
     - With every gather and request wire in the three channels at the array's
       east edge, about 1,100 wires met 1,311 M4 and M6 tracks, nearly all in
       one channel.
     - serious
     - Gather and request pins on the slice's east edge, the south row mirrored
       north-south, and the east column feeding the east region directly. An
       outer channel then carries 272 wires on its 437 tracks.
     - top-grt-1 (no overflow, 242 and 237 wires across the north and south
       outer channels against 427 and 438 tracks of M4 and M6).
   * - R8
     - Two ``fakeram7_64x256`` facing each other need 66.5 um, more than the
       66 um width of the encoder.
     - serious
     - The two SRAMs are stacked north-south along the encoder's west side,
       pins facing east.
     - encoder-place (both SRAMs stacked on the west side, pins east, in a
       96.0 x 190.1 um die).
   * - R9
     - The slot store (5,376 flops with a wide write select), six decoders,
       the crossbar and SRAM hold buffers put a slice well over its 24,000
       planned cells.
     - serious
     - Slots hold rebuilt 14-bit samples written a group at a time. The slice
       was counted at the first synthesis with ``DECODERS`` and the slot count
       as levers, and the planned size is corrected to the synthesized counts.
       Throughput needs four slots a channel (7,168 flops, R5), and
       ``DECODERS`` is 5, the smallest setting that meets the targets with
       them (bench-2).
     - first-synthesis (slice 84,314 cells, with three slots and
       ``DECODERS`` 6). A Yosys estimate with four slots and ``DECODERS`` 5
       gives about 81,300 cells. Still open: about 9,300 cells over the
       locked size bar of 72,000, to be counted again at the next synthesis.
       slice-place-1 (three slots, ``DECODERS`` 6) misses the placement goal
       at -105.8 ps, with three fill-side path families left for RTL
       changes.
   * - R10
     - SRAM power alone puts about 1.6 W/mm2 under a slice, so a 1.5% share
       at the top was too small, while a partition's own drop is a few tenths
       of a percent.
     - serious (estimate)
     - The 3% is split as 0.75% in a partition and 2.25% at the top, with the
       top's sources where the supply pads feed its straps. At the placed
       slice outline the SRAMs give about 0.8 W/mm2 (estimate).
     - Not yet covered. No IR drop analysis has run at any level.
   * - R11
     - After an overflow the dropped event's buffer was filled by the next
       event, so the beamformer read one transmit with another's delays, and
       queued requests could read a buffer still filling.
     - serious
     - A dropped event keeps its buffer and reads as zeros until released. A
       line start is accepted only when its buffer is READABLE, after every
       slice has passed its end-of-event word.
     - ``overflow`` (an overflow part-way through an event, then the next
       event reads normally, and overflows on the last block of a 32-sample
       group and of the event). ``lines`` fails a line accepted before its
       event's last beat. ``events`` checks that setups and points read only
       a READABLE buffer of their own line.
   * - R12
     - ``out_credit`` and ``ring_in_valid`` had no back-pressure, so a credit
       or byte in the first cycle after a reset was lost, and a core reset
       alone with k points at the consumer left N + k credits.
     - serious
     - The credit count resets to 0, and the consumer returns its free entries
       after ``out_active`` rises. ``ring_in_ready`` stays low until every
       station is out of reset.
     - ``resets`` (each reset alone and both in traffic, with the beat,
       request, ring byte and credit at each port taken in the first cycle
       that its ready or ``out_active`` is high again), ``credits`` (credits
       ignored while ``out_active`` is low), ``reset_min``. ``read_pipeline``
       checks that credits are conserved.
   * - R13
     - Reading a table row once per channel and group saturated the table's
       single port at step 3.
     - minor
     - One row holds eight channels of two groups for 32 samples and is read
       once by the fetch engines.
     - ``workload`` steered figure, met in bench-2 with 1,024 against 960.
       The shortfall of bench-1 (781) came from decode look-ahead (R5), not
       from the table port.
   * - R14
     - A synchronous reset does not reach flops behind a closed root clock
       gate.
     - minor
     - A reset forces every clock gate of its domain open.
     - ``resets`` and ``reset_min`` (resets at their minimum lengths after
       random traffic, with every register's reset value checked). The
       four-state check (``scripts/xcheck.sh``) shows no unknown control
       output after reset from an unknown start.
   * - R15
     - The top could mark an event full while its last words were still on a
       write link.
     - minor
     - An end-of-event word follows the last word on each lane, and the event
       is READABLE only once every slice has passed it.
     - ``lines`` offers a line start while the last beats of its event are
       taken. ``events`` checks that a READABLE buffer has every slice's
       end-of-event word and no word still on a lane.
   * - R16
     - Configuration copied into the core domain went back to its defaults on a
       core reset while the ring still read the old values.
     - minor
     - Configuration lives only in the core domain, and ring reads return it.
     - ``ring`` reads every station after a core reset alone (reset values)
       and after a ring reset alone (SCRATCH kept). ``reset_min`` resets the
       core across ring writes and reads.
   * - R17
     - An extra request register stage in the ECO (145 flops and the moved
       port buffers) is more than 3% of the top's 9,000 cells.
     - minor
     - The request register is placed at the north-east corner from the first
       floorplan, in reach of both the east and the north pins.
     - Not yet covered. The top is not placed and the ECO is not built. At
       the top's first synthesis estimate of 3,224 cells, 3% is about 97
       cells, fewer than the 146 request port buffers that the ECO moves.
   * - S1
     - The widest legal position (channel 0 at W = 14, channels 1 to 3 at
       W = 15) is 488 bits over up to nine words, more than a group's word
       window holds, so the slice could wait for words forever.
     - serious
     - The fill side decodes block by block, and the eight-word window
       releases words as its cursor passes them. Channel 0's samples are kept
       until channels 1 to 3 are rebuilt.
     - The fill side's unit test, run before integration and not kept in the
       repository, decoded the widest position in every group. ``overflow``
       reads back W = 14 and 15 blocks at one position, and ``slow_slice``
       reads an event at W = 14 and 15 for samples 0 to 255 in every group.
   * - S2
     - The write link's budget left out the line-offset words. At the widest
       data a lane must send 130 words in 128 cycles, and words would be lost.
     - serious
     - A lane has no separate link queue. A full lane pipeline stalls the
       transpose reads and lowers ``smp_ready`` until it catches up.
     - ``slow_slice`` sends the W = 14 and 15 event at full input rate and
       compares every point with the model, so a lost word fails it. The run
       prints whether ``smp_ready`` fell but does not fail on it.
   * - S3
     - Because ``req_ready`` is registered, the store could not refuse a line
       start that came right after a point, and had no way to set it up.
     - serious
     - Accepting a point with line_end or release lowers the registered
       ``req_ready``. Between lines the waiting request is set up as a line
       start. A line start inside a line is taken as an ordinary point and
       sets protocol_error.
     - ``lines`` fails when ``req_ready`` is high in the cycle after a line's
       last point is accepted, and checks a line start inside a line and a
       first request with line_start low (protocol_error). ``read_pipeline``
       models the registered ``req_ready`` and the setup between lines.
   * - S4
     - A first revision closed only to 42% output delay cannot reach 52% in
       the ECO, where the clock tree may not change.
     - serious
     - The first revision's top is constrained with requests at 50% input
       delay and outputs at 52% (``flow/cfs_top/func.sdc``), tighter than the
       locked budgets, and the output register drives the east pins directly.
     - Not yet covered. The top is not placed, so neither budget has been
       timed.
   * - S5
     - A step past sample 511 had no defined result, and the channel could
       hold a point back forever.
     - serious
     - The index saturates at 512, the channel returns zero for the rest of
       the line and never holds a point back.
     - ``spread`` steps channels 1 to 3 past 511 while channel 0 is held, and
       runs one group past 511 while another group of the slice stays far
       behind, with index_end checked against the model. ``read_pipeline``
       covers one channel ended while the other is live.
   * - S6
     - With clock gates inferred for every wide enable (120 in the encoder),
       the tree builder balanced the free branches against the gated ones with
       chains of delay buffers. Insertion reached 264 to 658 ps, the root
       gate's enable was 204 ps late, and hold repair stopped at 10,892
       buffers.
     - serious
     - Synthesis inferred no clock gates, and enables were load muxes. Only
       the gates that the plan draws remained. After the tree the scan chains
       are stitched again by clock leaf. The load muxes put both partitions
       over their size bars (slice 99,542 cells against 72,000, encoder
       62,377 against 60,000), so gates are inferred again for enables of 32
       flops or more (slice 139, encoder 56; runs/synth-gates-1.rst), and the
       gate balance (``gate_balance.tcl``) delays each early gated
       branch to the free port registers' mean (S10).
     - runs/encoder-cts-1.rst (the failing tree), the ungated partitions'
       routed runs, and runs/encoder-gated-1.rst: with 56 inferred gates the
       encoder's branches stood from -91 to 0 ps before the balance and from
       -59 to +32 ps after it; port skew 34.9 ps and clock slew 48.9 ps pass
       at sign-off, and size passes (48,749 cells). The slice's tree with
       157 gates: runs/slice-gated-1.rst.
   * - S7
     - A clock gate is clocked near the top of the tree, 410 ps ahead of the
       slice's flops, so a gate whose enable settles late in the cycle misses
       by up to 425 ps (root gate), 285 ps (output entries) and 206 ps (bank
       gates).
     - serious
     - The slice's root gate takes its busy terms from a register on the free
       clock, the index, check and output entry stages load through enables,
       and a bank gate opens on any request to its bank.
     - runs/slice-cts-1.rst (the failing tree), the bench and the four-state
       check on the new RTL, and the slice's routed run.
   * - S8
     - A 64x256 SRAM has a pin on every M4 track of one edge. With only the
       2 um row halo in front of it, detailed routing stalled at 18,804
       violations on M4, V4 and M5.
     - serious
     - An 8 um hard placement blockage stands in front of the pin edge of
       every 64x256 SRAM.
     - runs/encoder-route-1.rst (the failing route), and the partitions'
       routed runs.
   * - S9
     - The top's request control sat between the slices, 300 to 800 um from
       the request pins, and synthesis had merged the choice of ``req_ready``
       with the credit and room logic. ``req_ready`` missed by 427 ps after
       placement, the room counters by 156 ps from the far slices'
       ``rq_free`` and the issue counters by 228 ps from ``rd_ready``.
     - serious
     - The ready candidates and the accept term are kept nets, two gates from
       the pins. ``rq_free``, ``setup_done`` and ``rd_ready`` are registered
       at the top before use (latency 12 cycles, line setup 32). The request
       control's registers are held at the pins during global placement.
     - runs/top-place-1.rst (placed WNS from -427 to -27 ps on early views),
       the bench on the new RTL, and the top's routed run.
   * - S10
     - The slice's port registers, on the free clock, are clocked up to
       75 ps after the mean of all registers. Sign-off allows 47 ps, and with
       a zero minimum input budget the input pin registers miss hold by 46 ps
       while their 70% setup budget leaves no room for hold buffers.
     - serious
     - The slice's tree now puts buffers ahead of its early clock gates
       (``gate_balance.tcl``, ``GATE_BALANCE = 1``): the root gate's 14,979
       registers, 19 ps ahead of the free port registers after the tree, came
       within 10 ps. The port registers are balanced between setup and hold
       repair (``PORT_CLOCK_BALANCE = 1``): worst port register from -125.5 ps
       to -37.3 ps of the mean, 69 of 390 over 25 ps, and sign-off's port
       skew passes at 30.9 ps. Hold at the input pin registers is still
       -44.1 ps at FF after routing; a minimum input budget from the driving
       register's clock-to-output is not in place.
     - runs/slice-cts-2.rst, runs/slice-route-2.rst, runs/slice-route-3.rst
       (open in ``signoff/pending``).
   * - S11
     - A bank SRAM's clock pin was hung on the nearest leaf of its bank gate,
       68 um away, and that leaf's 48 registers saw 164 ps of clock slew
       (limit 60 ps).
     - moderate
     - Each SRAM clock pin gets a buffer of its own beside the leaf buffer
       that it would have hung on, fed from the net above that leaf
       (``SRAM_CLOCK_BUFFER = 1``), so no leaf carries an SRAM pin. The worst
       clock slew fell from 164 ps at 48 pins to 114 ps at 23 (bank 4's read
       registers), still over the limit; that leaf was not read yet.
     - runs/slice-route-3.rst (open in ``signoff/pending``).
   * - S12
     - The top's request entry gate sat near the root of its tree, about
       400 ps ahead of the registers that decide ``send``, and its enable
       missed setup by 295 ps. ``req_ready`` also depended on the event
       buffer state through the setup entry and the room counters, 244 ps
       short after placement.
     - serious
     - The entry registers load on ``send`` without a gate. ``req_ready``
       counts only the room left after an accepted point, since a setup entry
       is sent only between lines, where ready is low whatever the room.
     - runs/top-signoff-1.rst (the failing run), runs/top-place-2.rst
       (placed WNS -6.3 ps), the bench on the new RTL.
   * - S13
     - The tree builder clocked the top's gated branches 100 to 190 ps ahead
       of its free tree, so the top's port registers were 180 ps apart and
       the request pins missed hold by 54 ps. The reset synchronizers sat at
       their pins, 200 um from other registers, with 432 ps of clock slew.
     - serious
     - Buffers ahead of each early gate bring its registers to the free
       tree's port registers after the tree is built. The synchronizers are
       held beside the east region during global placement.
     - runs/top-signoff-1.rst (the failing run), runs/top-route-2.rst.
   * - S14
     - The top's rail-to-M7 via stacks put V6 cuts 34 nm apart (the deck
       wants 45 nm), and the top's static drop was 3.9% VDD and 4.9% VSS
       against its 2.25% share.
     - serious
     - 78 nm cut pitches on the rail-to-M7 and M7-to-M8 connections, M8
       straps every 10.8 um so that each bump pad covers a crossing of its
       net, and each strap under a pad fed along the pad.
     - runs/top-signoff-1.rst (the markers and the drop), runs/top-route-2.rst.
   * - S15
     - The partitions' views give their pins no slew limit, so the top left
       800 um nets into the far slice unbuffered, with 2.2 ns of slew and
       264 ps of setup lost.
     - serious
     - The top's constraints hold every pin to the kit's 320 ps limit.
     - runs/top-route-2.rst.
   * - S16
     - The sign-off command's DRC of the top, whose GDS holds the partitions,
       grew past 35 GiB and was killed by the kernel on the 47 GiB build
       machine, twice.
     - moderate
     - None in the design. Run alone (``--only drc,lvs``), the command's
       process still grew by 0.27 GiB a window and was killed at 44 GiB after
       127 of 801 windows, so the item stays open as the command's. An own
       stand-in, ``scripts/drc_windows.py``, runs the flow's deck on sampled
       windows against a baseline from the encoder; it is weaker than the
       command's check (fewer windows, no latch-up rule). With signoff
       1.6d, run alone on the fifth top after its second ECO, the step held
       at 7 to 22 GiB, and DRC (810 windows) and LVS passed.
     - runs/top-signoff-1.rst, runs/top-drc-1.rst, runs/top-drc-2.rst.
   * - S17
     - Rows that hold a placed cell are not cut at the partitions' halos
       (ODB-0386). The reset synchronizers were held at mid-height before
       the cut, so eight rows ran through the encoder and the slices, their
       rails shorted to the partitions' M2 obstructions in six places, and
       the channel between the slice rows dropped 28.7%.
     - serious
     - The keep-out and the held registers come after the cut
       (``POST_TAPCELL_TCL``).
     - runs/top-route-2.rst (the shorts and the drop), runs/top-route-3.rst.
   * - S18
     - The encoder's clock pin, on its south edge, was fed from a leaf 280 um
       east whose straight line crosses slice 2. Only M7 runs over a
       partition, so the wire went round it; its last repeater saw 574 ps of
       slew, and the encoder was clocked late (hold -113.5 ps at FF at its
       sample pins).
     - serious
     - ``partition_clock_feed.tcl`` rebuilds such a feed through the channels
       (a BUFx12 every 45 um) and lines every partition's registers up with
       the top's free port registers from the views' insertion delays.
     - runs/top-route-2.rst, runs/top-route-3.rst.
   * - S19
     - The tree builder left registers on trunk nets (``scratch[6]`` on a net
       feeding 17 leaf buffers, 314 ps of clock slew; ``u_gather.out_valid``,
       the early port register).
     - moderate
     - ``trunk_registers.tcl`` moves them to the nearest leaf net of the same
       gate or clock port.
     - runs/top-route-2.rst, runs/top-route-3.rst.
   * - S20
     - Nets from the east region to a far slice's pins route round the slice
       in between, while placement and the tree estimate the straight line:
       in the third routed top one BUFx10 drove ``u_slice2/rq_steps[30]``
       with 973 ps of slew.
     - serious
     - ``channel_feed.tcl``: after global placement, each sink whose straight
       route from its driver would cross a partition, on a net between a
       slice's pins and the top's cells or ports, gets a chain of buffers
       along the shortest path through the channels (575 chains, 4,518
       buffers). On the fourth routed top the gather paths meet setup (worst
       setup now -72.3 ps on 8 scan links, from -79.6 ps on 177 gather
       endpoints), and the slew misses left are on ring outputs and a few
       other nets (825 ps at most, 20 pins).
     - runs/top-route-3.rst, runs/top-eco-1.rst, runs/top-route-4.rst.
   * - S21
     - The slice's tree leaves a few long wires: ``clknet_2_3_0_clk_regs``,
       a mid-level net of the port registers' tree, reaches 17 sinks up to
       126 um away (56 fF, 210 ps of slew at FF), and bank 4's gated tree
       has leaf nets of 85 and 105 um. The input pin registers below the
       first are clocked later at FF than at SS, so their hold (-44.1 ps at
       FF) cannot be repaired inside their setup budget, and bank 4's read
       registers see 114 ps of clock slew.
     - moderate
     - Fixed: buffers every 40 um on the tree's segments and one more buffer
       level on every tree level that holds a net over 80 um
       (``flow/common/clock_split.tcl``). Routed and signed off: clock slew
       35.3 ps (pass), port skew 24.4 ps, hold at the input pin registers
       -5.6 ps at FF (from -44.1 ps), setup -21.8 ps (from -29.9 ps); the
       last two stay open for a slice ECO.
     - runs/slice-cts-3.rst, runs/slice-route-5.rst.
   * - S22
     - To start the top before the slice was routed, the fourth routed top
       was placed and routed on the slice's views of its clock tree stage.
       That abstract's obstructions end 0.6 um short of the routed slice's at
       one edge, and the top's own wires overlap the routed slice's shapes
       inside the slices' outlines (107 places on M2 and 25 on M4 at slice
       1's north edge): probable shorts. Its clock insertion was also 75 ps
       over the routed slice's at SS.
     - serious
     - The fifth top was built from synthesis on the routed partitions'
       views. The slice was routed again meanwhile and its abstract changed
       by 48 nm (S25); the routed top was read back with the new abstract
       and the 10 top nets that the change reaches were listed. After the
       second ECO the command's LVS passed on the top (S16).
     - runs/top-route-5.rst, runs/top-drc-2.rst.
   * - S23
     - The placer keeps a port's own buffer near the logic that it serves:
       in the fourth top the ring station's output buffers stood 207 um
       from the ``ring_out`` pins, and each BUFx4 drove that wire alone
       (659 ps of slew at ``ring_out_data[6]``, limit 320 ps).
     - moderate
     - ``flow/cfs_top/port_feed.tcl`` in the ECO: a port net over 60 um
       whose far end sees over 200 ps on the sign-off parasitics gets a
       buffer every 60 um (23 nets, 56 buffers in the fifth top's first
       ECO, whose slew misses fell to 5 pins at 352 ps). Its first form
       moved the port to a new net and made 22 loops; fixed, and seen on
       the fourth top's database with no net left with two drivers. In the
       second ECO (23 nets, 56 buffers) the ring outputs pass; 5 pins of
       middle-channel wire buffers stay over, at 352.6 ps at most.
     - runs/top-route-5.rst, runs/top-eco-2.rst.
   * - S24
     - In func mode the top times ``scan_in`` against the partitions' first
       scan flops: the scan flops' SI setup check does not follow their SE
       pin, so the 40% port budget plus about 190 ps of channel wire to the
       encoder's ``scan_in`` pins left -72.3 ps (fourth top).
     - minor
     - Fixed in the constraints. A setup false path from ``scan_in`` in
       func mode was tried first: sign-off then counts ``scan_in`` as an
       asynchronous input with no crossing entry. ``func.sdc`` now checks
       setup from ``scan_in[7:0]`` one period later and keeps the hold
       check, since with ``scan_en`` at 0 no flop takes its SI input; the
       bench drives random words on ``scan_in`` while ``scan_en`` is low and
       checks every output against the model. Crossings, exceptions and
       constraint checks pass with it, and the encoder's clock could then be
       brought to the top's registers in the second ECO.
     - runs/top-route-4.rst, runs/top-route-5.rst, runs/top-eco-2.rst.
   * - S25
     - A partition routed again can change its abstract: the slice of
       slice-route-5 covers its layers up to 204.803 um, the one that the
       fifth top was routed on up to 204.755 um, so the top's wires near
       the slices' north edges may touch the new shapes.
     - moderate
     - ``abstract_refresh.tcl`` reads the routed top back from DEF with the
       new LEFs and ``abstract_conflicts.py`` lists the top nets within
       80 nm of the new parts of the obstructions (10 nets); the ECO routes
       them again. The DEF round trip drops the global route's guides, and
       the first ECO left 2,027 nets unrouted; ``eco.tcl`` now gives every
       net whose wires it removes to the incremental global route. The
       second ECO routed all 2,426 such nets, with 11 markers left between
       channel-feed nets that came through the round trip without guides;
       ``route_fix.tcl`` routed the 173 nets within 1 um of them again, to
       0 markers.
     - runs/top-route-5.rst, runs/top-eco-2.rst.
   * - S26
     - The partitions' timing views carry no on-chip variation in their
       setup and hold arcs: ``write_timing_model`` times them without the
       constraints' derates, and the top's sign-off derates only delay arcs.
       The slice's ``rq_steps[3]`` setup arc read -294.6 ps where the derated
       paths give -264.9 ps, so the top's sign-off read the slices' request
       inputs at -6.5 ps where flat timing read -47.3 ps (top-eco-2).
     - major
     - ``flow/views/view_derate.tcl`` times every constrained input of a
       view with and without the derates and adds the loss of slack to its
       setup and hold arcs (up to 31.2 / 32.2 ps at SS on the slice, 29.3 /
       30.1 ps on the encoder). The view's own values check the measurement
       (arc plus nominal slack equal on every input of a clock, within 2 ps);
       a value moved by 5 ps stops the step (``make -f flow/Makefile.top
       view-derate-test``). The rest of the difference, about 17 ps, is the
       top's slew at the slice's pins, which scalar arcs do not follow; flat
       timing shows it.
     - runs/view-derate-1.rst; the third top ECO (runs/top-eco-3.rst) is
       judged on the corrected views.
   * - S27
     - The slice's input pin registers sit in a setup window of about 20 to
       50 ps at SS and miss hold at FF by up to 5.6 ps: every buffer that
       ``repair_timing -hold`` tries costs about 30 ps at SS for 11 ps at
       FF, so it inserts none (RSZ-0064). The slice's first ECO runs also
       stopped in setup repair (RSZ-0074 in the buffer removal moves, which
       build the new net from the global route's trees) and in detailed
       routing (DRT-1231, no access point on an untouched flop's pin beside
       a changed cell).
     - moderate
     - ``flow/common/hold_window.tcl`` tries one buffer ahead of each such
       pin, SLVT first, and keeps the first that meets hold with setup slack
       to spare (a probe on slice-route-5: 20 pins from -2.2 ps to +5.5 ps or
       more, setup 19.6 ps or more). The slice's ECO skips buffer removal, and
       every ECO routes again the nets of cells within 0.5 um of a changed
       cell and keeps its database before detailed routing.
     - Probe only so far: the slice ECO with these settings has not run to
       its end (runs/top-eco-3.rst lists the tries).
   * - S28
     - A top ECO's repairs are judged on its own estimate, which runs ahead
       of sign-off once nets are routed again: the fourth ECO estimated
       setup +20.0 ps and sign-off read -12.4 ps at 4 endpoints on the long
       request route to slice 2 (the second ECO lost 11.6 ps the same way),
       and its slew repair left 5 pins at 320 to 356 ps, each fed by a BUFx2
       wire buffer about 140 um away. Its detailed route left one short
       between two channel feeds in the south edge channel, and the routing
       repair started its detailed route with 138 to 162 violations far from
       that short, whether 75 nets or only the two shorted ones were routed
       again.
     - moderate
     - ``flow/common/slew_drivers.tcl`` upsizes the drivers of the nets that
       sign-off's slow-corner report lists (``ECO_SLEW_REPORT``; on the
       fourth ECO's parasitics 4 pins to 250-255 ps and one to 284.8 ps);
       a report line it cannot read stops it. Hold repair may no longer
       take setup below ``ECO_HOLD_SETUP_MARGIN``. Found since: the ECO
       reads sign-off's SPEF and sets no estimate source, so a net that it
       creates (a slew or hold buffer's) is timed without wire parasitics
       (``EST-0027``); setting the placement estimate and reading the SPEF
       again made ``repair_timing`` stop with signal 11, so this stands.
       ``ECO_FULL_ROUTE`` routes every signal net again from a full global
       route: the fifth ECO's route ended with no marker and sign-off's
       routing, DRC and LVS checks pass on it, but it lengthened the last
       nets of the request chain to slice 2 (7-10 fF to 13-14 fF), so a path
       that the ECO had not touched went from +34.6 to -18.2 ps. The
       violations that a detailed route meets after reading a routed top
       back are metal spacing on M1 and M2 (about 51 and 88): the sixth ECO
       met 139 of them on the fifth ECO's top, which its own route had left
       with none and on which sign-off's routing check finds none. They are
       not the fill (runs/top-eco-4.rst); their cause is not traced.
       ``flow/common/early_launch.tcl`` moves the registers that launch the
       worst setup paths one clock level up where their own inputs and the
       hold of their paths allow it (the sixth ECO: three request registers,
       about 40 ps at SS, estimate -18.2 to -2.6 ps).
     - runs/top-eco-4.rst, runs/top-eco-5.rst, runs/top-eco-6.rst,
       runs/top-signoff-3.rst. Open: the setup miss left (-18.2 ps at 5
       endpoints), 2 slew pins, and an incremental ECO route that ends clean
       after a routed top is read back. Found since: ``early_launch.tcl``
       passed its goal to ``find_timing_paths -slack_max`` in ns where the
       command reads the constraints' unit (ps), so it read only failing
       paths (a probe found the same 6 paths under 20, 40 and 60); fixed.
       ``flow/common/keep_nets.tcl`` lets a full ECO route keep the wires of
       the nets on paths under a setup or hold goal (on the fifth ECO's top,
       4,462 nets under 60 ps setup, 1,831 under 20 ps hold); not yet run in
       an ECO. The gated encoder's ECO met the same faults: DRT-1231 on a
       flop's scan enable pin, then 511 M1/M2 spacing violations in the
       routing repair. A probe that read the encoder's own clean route back
       and routed only five two-pin nets stopped on the same DRT-1231 on the
       same pin (runs/encoder-gated-1.rst): reading a routed block back alone
       takes that pin's access away, with no cell changed. Routing again the
       201 nets within 2 um of that pin on the same read-back, with no cell
       changed, met 264 M1 and 317 to 335 M2 spacing violations that did not
       fall in its second pass: the M1/M2 set also comes from the read-back
       and a partial route, not from the edits. Their places are not yet
       read.
   * - S29
     - With clock gates inferred, each bank's RTL gate in the slice drives
       only its SRAM's clock pin and one inferred gate, behind which all the
       bank's registers hang. The tree builder built nothing on that one-sink
       net, and the placer had put the bank gate beside its enable logic, up
       to 154 um from its sinks: 350 to 489 ps of slew at the bank gates'
       outputs, 356 to 598 ps at the inferred gates' clock pins, and those
       gates' registers clocked 39 to 89 ps late.
     - serious
     - ``flow/common/gate_feed.tcl`` (``GATE_FEED_UM`` = 60) puts a chain of
       the tree's buffers on each clock gate output that reaches over 60 um,
       after the SRAM clock pins are back and before the gate balance.
     - runs/slice-gated-1.rst (the failing slice; the tree-stage trial added
       22 buffers on the 8 bank gates and brought the late branches to +40.1
       ps). Open: the slice routed with it.
   * - S30
     - The top registers ``rq_free`` before it counts the freed entry into its
       room, which adds a cycle to the request queue's loop: eight requests
       are in flight at one point a cycle against eight entries. A point that
       waits one cycle for decoded samples in one slice then drops
       ``req_ready`` for a cycle inside an unsteered line while a credit is
       held (the queue margin run failed at seeds 2 and 4).
     - serious
     - The slice's request queue held nine entries and the top counted nine,
       so the register stays (review row S9) and one entry of margin was
       back; S40 takes the queue to eleven.
     - ``throughput`` (its queue margin part, 24 events at each seed; seeds 1
       to 24 pass).
   * - S31
     - On bursty data (runs of 2, 4 or 8 wide block positions, W = 12 to 14,
       between narrow ones) the unsteered lines fell to 913 to 1,000 points
       per 1,024 cycles and the steered ones to 897 to 989, with latency up to
       20 cycles. Three causes: three decoder units (two pairs and a single
       decoder) served four groups, and a pair never takes two wide blocks;
       the eight-word window with an SRAM output register held too few words
       ahead of a cursor moving 1.7 words a cycle; the loop from a freed slot
       to a ready point ran longer than the four slots' look-ahead, partly
       because a channel waited for its whole position to be decoded.
     - serious
     - Four decoder units at every ``DECODERS`` setting, the SRAM output
       straight into the windows, the slot limit formed in the read side one
       cycle sooner, and readiness by the group's decoded block count (doc/plan.rst,
       Throughput and Depths).
     - ``throughput`` (its bursty part; bursty seeds 1 to 100 pass at 1,024
       unsteered and at least 1,012 steered). Open: the SRAM-to-window paths
       are checked only by the slice's layout run.
   * - S32
     - ``scan_en`` was timed in no mode: every mode file held it constant
       and the flow constraints false-pathed it, although shift mode
       operates by it, a net of about 77,000 scan flop SE pins and the test
       pins of about 610 clock gates.
     - serious
     - ``shift.sdc`` at every level times ``scan_en`` with input delays
       against both clocks, and the flow holds it to the shift period's 6 ns
       by ``set_max_delay`` instead of a false path.
     - ``make scan-enable`` (``scripts/scan_enable.sh``: every SE pin of the
       partitions reached by a timed path in shift mode; it fails with the
       former ``shift.sdc``), and each level's sign-off timing in shift mode.
       Open: the top's shift mode ends ``scan_en`` at the partitions' pins,
       because the partitions' views carry no arc for it. With ``scan_en``
       left free in the view constraints, the views' derate step found no
       hold path from ``scan_en`` to ``clk`` (FLW-993), so the views keep it
       at 0.
   * - S33
     - With the bank SRAMs feeding the word windows directly (S31), each bank
       gate clocks only its SRAM. The SRAM clock pins are off their nets
       while the tree is built, so the tree builder balanced the bank gates as
       sinks of their own, behind a chain of 20 delay buffers (about 620 ps
       at SS): bank 6's SRAM was clocked at 1,465 ps against 550 ps at the
       window registers, and its read data missed setup by 287 ps at the tree
       stage.
     - serious
     - ``flow/common/sram_clock_align.tcl`` (``SRAM_CLOCK_ALIGN`` = 1 in the
       slice) takes the tree builder's delay buffers off a branch that clocks
       only SRAMs, nearest the leaf first, while the SRAM is clocked later
       than the registers' mean.
     - The slice's tree-stage trial (the SRAM-to-window paths from -287 to
       +310 ps; 19 and 20 buffers taken out in the two builds) and
       runs/slice-wake-1.rst.
   * - S34
     - After the tree the slice's root gate enable missed setup by 326 ps.
       The gate is clocked about 500 ps ahead of the free tree's registers,
       and its enable came from the pin registers at their own edges, one of
       which (``iss_pop_pin``) reached it through 300 ps of repeaters on a
       fanout of 11.
     - serious
     - A wake register beside the gate takes the port valids and the reset
       (rtl/slice/cfs_slice.v). It then missed input setup by 37 ps from the
       request valids at the north-east corner, 217 um away, so it is
       clocked up to 35 ps late within the port skew bar
       (``flow/common/late_capture.tcl``). Two wake registers, one at each
       pin group, would remove that wire from the input budget; not made.
     - The slice's tree stage (root gate enable met; the wake input at -37.2
       ps, then -12.6 ps in a trial with the late clock) and
       runs/slice-wake-1.rst.
   * - S35
     - The routed slice read 478 ps of slew at SS (limit 320 ps) at 112
       pins, all loads of one net: a BUFx8 driving 142 inputs of a fill
       group's width look-up inside 13 by 13 um. The driver's own slew was
       126 ps; the routed tree had 12 kohm in sign-off's extraction, which
       the estimate after global routing did not show, and setup missed by
       66.1 ps through the same net.
     - serious
     - The slice's ECO splits the loads of each net in sign-off's slew report
       by place, at most 24 a buffer (``flow/common/slew_split.tcl``): six
       buffers, and setup in the ECO session from -66.1 to -20.3 ps.
     - runs/slice-wake-1.rst (the trace) and runs/slice-eco-1.rst.
   * - S36
     - On the routed slice sign-off's clocks check failed: clock slew 63.4 ps
       at TT (limit 60) where a leaf buffer stood 45 um from its 11
       registers, and port skew 57.9 ps (bar 47.2) at 2 of 368 port
       registers. The input pin register of ``iss_pop`` missed setup by 16
       ps, clocked 113 ps before the input budget's reference register.
     - serious
     - ECO steps (``flow/common/clock_fix.tcl``, ``clock_delay.tcl``): 11
       clock buffers over 40 um from their registers move to them; port
       registers over 45 ps from the mean hang one tree level up where their
       input keeps setup (two did, the wake register and ``rq_valid_pin``
       did not); ``iss_pop_pin`` gets one clock buffer (setup -20.3 to +0.7
       ps in the ECO session).
     - runs/slice-eco-1.rst.
   * - S37
     - The slice's request pin registers have hold windows too narrow for a
       buffer: ``rq_group_pin[1]`` had setup +68.3 ps and hold -23.7 ps at
       FF, with its clock 84 ps before the input budget's reference register
       at SS and 47.6 ps after it at FF (the pin registers hang below ten
       delay buffers of the free tree, the reference below the root gate and
       an inferred gate). A hold buffer costs about 2.2 ps of SS setup for
       each ps of FF hold, so hold can reach about 0 with no margin.
     - serious
     - ``hold_window.tcl`` tries chains of one to three buffers within a
       1 ps setup margin; after the ECO's hold repair 31 pins were left
       under its 3 ps margin in the ECO session, the worst at -11.0 ps
       (``rq_setup_pin``). A tree that reaches the pin registers and the
       reference register through the same kinds of cells would widen the
       window; not made.
     - runs/slice-eco-1.rst.
   * - S38
     - At the top's global route the ring station's hold read -153.7 ps: its
       clock crossed slice 1's column from level-4 buffers at x = 314 um to
       split buffers at x = 552 um, and the net between two repair buffers
       read 874 ps of slew on the global route (placement estimate +64.3 ps
       of hold).
     - serious
     - ``partition_clock_feed::tree`` feeds every sink of the top's tree
       whose straight feed crosses a partition through the channels (11
       sinks, 80 buffers): the ring clock's hold is met at global route.
     - runs/top-grt-2.rst.
   * - S39
     - At the top's global route the request inputs missed hold: by up to
       97.2 ps at SS on the former slice's views, where the request gate's
       branch came 168.6 ps after the input budget's reference register, and
       by 49.3 ps at FF on this RTL with every branch within 12 ps of the
       mean clock arrival.
     - serious
     - Mended in part. The cause is the derates: the timer gives an input
       path no reconvergence credit, so the 5% early and late derates act on
       the whole of both clock paths (about 75 ps at FF at the top's
       latency), however much of the tree they share. Delay chains on the
       input paths cannot close them alone (each BUFx2 costs about 28 ps of
       setup at SS for 11 ps of hold at FF), and the flow's hold repair
       inserts nothing where the input buffer's other loads lack setup
       slack. The gate balance now puts the request gate's branch 30 ps ahead
       of the free port registers (``GATE_BALANCE_SKEW``, inside the port
       skew bar), and the routed top-queue-1 meets the request inputs' hold
       at every corner (+1.3 ps at FF). The same derates leave the encoder's
       sample pins at -55.9 ps of hold at FF on that top (-30.7 ps after an
       ECO trial's repair); the top's clock latency (about 1,270 ps at SS,
       set by the partitions' insertion delays) is the larger lever, and is
       not changed.
     - runs/top-grt-2.rst, runs/top-cts-s39.rst, runs/top-queue-1.rst
       (part sign-off run on the routed top).
   * - S40
     - Unsteered lines still lost a cycle on bursty data that fits, in about
       one event in 200 whose runs of 8 start narrow (issue 26): all four
       groups of a slice enter a wide run at once, each needs about 1.7 words
       a cycle from the eight shared banks, and with the groups in rotating
       order one could lose its first word for several cycles running, run
       its window dry and fall behind the read side for the rest of the
       line.
     - serious
     - The bank arbiter serves the groups in order of window fill, emptiest
       first, from a registered order, which left a slice two cycles behind
       in about one narrow-first event in 3,000. The request queue holds
       eleven entries, three over the eight requests in flight, so a slice
       may fall three cycles behind in a line. Over 100,000 narrow-first
       events no unsteered line lost a cycle; one event read a latency of 15
       cycles (``make bursty-campaign``), a miss of the bench's bound of 14
       on bursty data, where the specification's bound does not apply.
     - ``throughput`` (its bursty part, seeds 50 and 47: fails on the
       rotating order and on nine entries), runs/bench-4.rst,
       runs/bench-5.rst.
   * - S41
     - Placement pulls an input's pin register towards its loads: in
       slice-fetch-1 ``iss_pop``'s pin register stood 160 um from its pin at
       the north-east corner, and its input read -112.8 ps of setup on the
       global route's parasitics (-22.8 ps in slice-wake-1, at 152 um), while
       the register's own paths had about 178 ps of slack.
     - serious
     - ``pin_register_move.tcl`` (``make -f flow/Makefile.partitions
       pin-move-slice``) moved the register and its D-pin gate beside the pin
       on the global route's database, but its full global route of the
       repaired design needed 43 extra iterations and read -420.9 ps of setup
       and -156.6 ps of hold at window registers, so it was not kept. The
       flow now moves every input pin register that global placement left
       over 30 um from its pin back beside it, ahead of the placement repair
       (``pin_register_pull.tcl``): in slice-queue-1 ``iss_pop_pin`` from
       169.9 um, ``rq_valid_pin`` from 78.7 um and ``wl_valid_pin`` from
       100.3 um.
     - runs/slice-fetch-1.rst, runs/slice-queue-1.rst.
   * - S42
     - The slice's clock tree is estimated on M5, but slice-fetch-1's router
       put 30.6 of its 58.1 mm of clock wire on M2 and M3, whose resistance is
       1.9 to 2.4 times that of M5. Once routed, the register that the flow's
       input budgets counted from (chosen near the mean at the tree stage) was
       clocked 52 ps after sign-off's reference register at FF, so the flow's
       hold repair met its margin while sign-off read -48.2 ps at the input
       pin registers and at two scan chain heads (window registers); a
       window register among the port registers came 71 ps after their mean
       (port skew), and a leaf net reached 150 ps of clock slew.
     - serious
     - Open in part. After the global route's repairs the constraints are
       read again for a second hold repair (``post_global_route.tcl``); in
       slice-queue-1 the budgets moved by about 65 ps there. The clock layer
       setting (``pre_global_route.tcl``, M4 to M6) did not take hold: the
       routed slice-queue-1 still has 31.3 of 60.0 mm of clock wire on M2 and
       M3. Traced as far as the global router: in the slice ECO's global
       route database the block's clock layer range reads M4 to M6, yet the
       guides of its 2,460 clock nets span 11.9, 30.4 and 28.3 mm on M1, M2
       and M3 against 19.6, 15.2 and 3.1 mm on M4 to M6 (guide extents), so
       the global router does not apply the range to these nets; why is not
       known. The hook's clock repairs are off (they stopped the hold
       repair).
     - runs/slice-fetch-1.rst, runs/slice-queue-1.rst.
   * - S43
     - Hold buffers of the flow's tree-stage and global-route repairs stay
       where the routed clocks no longer need them: in slice-queue-1 the
       worst setup path (-51.5 ps) ran from ``wl_data_pin[1]`` through eleven
       of them to bank 4's SRAM, while every load of that pin register kept
       127 ps of hold or more at FF.
     - serious
     - ``hold_unbuffer.tcl`` (``ECO_HOLD_UNBUFFER`` in ``eco.tcl``) takes
       hold buffers off paths under a setup goal where every former load
       keeps the hold margin at both corners, and puts a buffer back
       otherwise: on sign-off's parasitics 26 came out and setup went from
       -51.5 to -15.0 ps before the setup repair.
     - runs/slice-eco-2.rst.
   * - S44
     - An ECO that routes every net again from a new global route, without
       the global route stage's own repairs, routes the slice worse than the
       flow: the first slice ECO's clock recentre had moved 24 leaf clock
       buffers into the 16 um channel at bank 4's read pins (five read nets
       round detours of 270 to 415 um, setup -428 ps at SS); without the
       recentre, 21 nets still grew by over 100 um (bank 4's read nets, the
       decoders' inputs, the window registers' leaf clock nets) and sign-off
       read setup -210.7 ps, hold -115.4 ps and slew 731 ps.
     - serious
     - Neither ECO route is kept; slice-queue-1 stays the slice of record.
       The ECO session's own timing on the new global route (-269.5 ps
       setup, -141.8 ps hold) had shown it before the detailed route. An ECO
       route is to be judged at its global route, and a full one needs the
       stage's slew, capacitance and timing repairs after it. No check keeps
       an ECO's moved cells out of the channels at the bank SRAMs' pins.
     - runs/slice-eco-2.rst.
