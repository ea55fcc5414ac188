Rosinweed-CFS design review
===========================

The plan of the frame store was worked through with concrete cases for area,
pins, timing budgets, clocks, power and its own hazards, and each fault below
was shown with a failing case before the plan was fixed. R1 to R17 were found
in the first plan. S1 to S5 were found later in the slice, the request
protocol and the top's port timing. Bench runs are named by their ``+test=``
name, and layout checks by the run that shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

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
     - ``lines``, ``workload``
   * - R2
     - Every group stream began in bank 0, so the 16 first fetches of a line at
       group 0 queued on one bank for 16 cycles.
     - serious
     - Word a of group j is placed in bank (a mod 8 + 2j) mod 8, so the groups
       start in different banks.
     - ``lines``
   * - R3
     - Fetching whole blocks read every word shared by two blocks twice, about
       1.98 reads per block, so eight banks could feed only about four
       decoders, and step 2 on every channel needed 8.4 accesses a cycle.
     - serious
     - Each group's fetch engine reads its stream once, in order, into a word
       window.
     - ``workload``
   * - R4
     - Fixed channel regions of 112 and 48 words dropped events that fit
       (channel 0 at W = 8 with the others at W = 7 uses 248 of 256 words),
       and channel 0 at W = 14 alone needs 116 words.
     - serious
     - A four-channel group is one 256-word stream in block order, and an
       event overflows only when a group's stream passes 256 words.
     - ``overflow``
   * - R5
     - Slots freed by the index that ran ahead of issue could be refilled
       before the older point was issued, which returned a wrong sample, and
       three slots then held a channel near 2 samples a point.
     - serious
     - A slice copies a point's 16 samples into its output queue when it
       reports the point ready, and frees slots only then. Issue pops the
       output queues.
     - ``stall``, ``random``
   * - R6
     - Step 0 on channel 0 with step 3 on channels 1 to 3 kept channel 0's
       slots full while the others needed its next block, and the slice hung.
     - serious
     - The spread inside a group is limited to 16 samples. A larger spread
       sets spread_error and returns zero for the channels outside the window,
       and the store never stops.
     - ``spread``
   * - R7
     - With every gather and request wire in the three channels at the array's
       east edge, about 1,100 wires met 1,311 M4 and M6 tracks, nearly all in
       one channel.
     - serious
     - Gather and request pins on the slice's east edge, the south row mirrored
       north-south, and the east column feeding the east region directly. An
       outer channel then carries 272 wires on its 437 tracks.
     - top global route
   * - R8
     - Two ``fakeram7_64x256`` facing each other need 66.5 um, more than the
       66 um width of the encoder.
     - serious
     - The two SRAMs are stacked north-south along the encoder's west side,
       pins facing east.
     - encoder placement
   * - R9
     - The slot store (5,376 flops with a wide write select), six decoders,
       the crossbar and SRAM hold buffers put a slice well over its 24,000
       planned cells.
     - serious
     - Slots hold rebuilt 14-bit samples written a group at a time. The slice
       is counted at the first synthesis with ``DECODERS`` and the slot count
       as levers, and the planned size is corrected if needed.
     - first synthesis cell count, slice placement
   * - R10
     - SRAM power alone puts about 1.6 W/mm2 under a slice, so a 1.5% share
       at the top was too small, while a partition's own drop is a few tenths
       of a percent.
     - serious (estimate)
     - The 3% is split as 0.75% in a partition and 2.25% at the top, with the
       top's sources where the supply pads feed its straps.
     - ir at each level
   * - R11
     - After an overflow the dropped event's buffer was filled by the next
       event, so the beamformer read one transmit with another's delays, and
       queued requests could read a buffer still filling.
     - serious
     - A dropped event keeps its buffer and reads as zeros until released. A
       line start is accepted only when its buffer is READABLE, after every
       slice has passed its end-of-event word.
     - ``overflow``
   * - R12
     - ``out_credit`` and ``ring_in_valid`` had no back-pressure, so a credit
       or byte in the first cycle after a reset was lost, and a core reset
       alone with k points at the consumer left N + k credits.
     - serious
     - The credit count resets to 0, and the consumer returns its free entries
       after ``out_active`` rises. ``ring_in_ready`` stays low until every
       station is out of reset.
     - ``resets``, ``credits``, ``ring``
   * - R13
     - Reading a table row once per channel and group saturated the table's
       single port at step 3.
     - minor
     - One row holds eight channels of two groups for 32 samples and is read
       once by the fetch engines.
     - ``workload``
   * - R14
     - A synchronous reset does not reach flops behind a closed root clock
       gate.
     - minor
     - A reset forces every clock gate of its domain open.
     - ``resets``
   * - R15
     - The top could mark an event full while its last words were still on a
       write link.
     - minor
     - An end-of-event word follows the last word on each lane, and the event
       is READABLE only once every slice has passed it.
     - ``lines``
   * - R16
     - Configuration copied into the core domain went back to its defaults on a
       core reset while the ring still read the old values.
     - minor
     - Configuration lives only in the core domain, and ring reads return it.
     - ``ring``, ``resets``
   * - R17
     - An extra request register stage in the ECO (145 flops and the moved
       port buffers) is more than 3% of the top's 9,000 cells.
     - minor
     - The request register is placed at the north-east corner from the first
       floorplan, in reach of both the east and the north pins.
     - ECO cell count
   * - S1
     - The widest legal position (channel 0 at W = 14, channels 1 to 3 at
       W = 15) is 488 bits over up to nine words, more than a group's word
       window holds, so the slice could wait for words forever.
     - serious
     - The window decodes block by block and releases words as they are
       consumed. Channel 0's samples are kept until channels 1 to 3 are
       rebuilt.
     - ``wide``
   * - S2
     - The write link's budget left out the line-offset words. At the widest
       data a lane must send 130 words in 128 cycles, and words would be lost.
     - serious
     - Each lane has a link queue. A full queue stops the transpose reads and
       drops ``smp_ready``.
     - ``wide``
   * - S3
     - Because ``req_ready`` is registered, the store could not refuse a line
       start that came right after a point, and had no way to set it up.
     - serious
     - Accepting a point with line_end or release drops ``req_ready``. Between
       lines the waiting request is set up as a line start. A line start
       inside a line is taken as an ordinary point and sets protocol_error.
     - ``protocol``, ``lines``
   * - S4
     - A first revision closed only to 42% output delay cannot reach 52% in
       the ECO, where the clock tree may not change.
     - serious
     - The first revision's top is closed with outputs at 52% and requests at
       50% input delay, tighter than the locked budgets, and the output
       register sits at the east pins.
     - top timing of both revisions
   * - S5
     - A step past sample 511 had no defined result, and the channel could
       hold a point back forever.
     - serious
     - The index stops at 512, the channel returns zero for the rest of the
       line and never holds a point back.
     - ``endindex``
