Rosinweed-CFS interface
=======================

This document gives everything that you can see at the ports and registers of
``cfs_top``, and the ports and link formats between the top and its two
partitions, ``cfs_encoder`` and ``cfs_slice``. It is written so that a testbench
can be built from it alone. Where two requests can meet on one address or
resource, the outcome is stated, or the order is stated to be free.

All core-domain ports are synchronous to the rising edge of ``clk``. Ring ports
are synchronous to ``ring_clk``. A transfer on a valid/ready pair happens in
every cycle in which both are high.

Ports of the top
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 1.06 GHz (0.943 ns).
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Synchronized inside the top.
   * - ``ring_clk``
     - in
     - 
     - Register ring clock, 50 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low. Synchronized inside the top.
   * - ``smp_valid[3:0]``
     - in
     - clk
     - Beat valid, one bit for each sample stream k.
   * - ``smp_ready[3:0]``
     - out
     - clk
     - Beat ready, one bit for each stream. Registered.
   * - ``smp_data[255:0]``
     - in
     - clk
     - Stream k uses bits ``64k+63:64k``, four 16-bit lanes.
   * - ``smp_first[3:0]``
     - in
     - clk
     - Marks the first beat of an event on stream k.
   * - ``req_valid``
     - in
     - clk
     - Request valid.
   * - ``req_ready``
     - out
     - clk
     - Request ready. Registered, never a function of ``req_valid`` or
       ``req_data`` in the same cycle.
   * - ``req_data[143:0]``
     - in
     - clk
     - Steps and control bits of one focal point.
   * - ``out_valid``
     - out
     - clk
     - One output point. Registered.
   * - ``out_data[895:0]``
     - out
     - clk
     - 64 samples, channel c in bits ``14c+13:14c``. Registered.
   * - ``out_credit``
     - in
     - clk
     - One pulse for each free entry in the consumer's buffer.
   * - ``out_active``
     - out
     - clk
     - High while the store is out of core reset. Registered.
   * - ``ring_in_valid``
     - in
     - ring_clk
     - Ring byte valid.
   * - ``ring_in_ready``
     - out
     - ring_clk
     - Ring byte ready. Low until every ring station is out of reset.
   * - ``ring_in_data[7:0]``
     - in
     - ring_clk
     - Ring byte.
   * - ``ring_out_valid``
     - out
     - ring_clk
     - Ring byte valid, after the last station. No back-pressure.
   * - ``ring_out_data[7:0]``
     - out
     - ring_clk
     - Ring byte.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[8:0]``
     - in
     - 
     - Scan chain inputs. Chains 0 to 7 are on ``clk``, chain 8 on
       ``ring_clk``.
   * - ``scan_out[8:0]``
     - out
     - 
     - Scan chain outputs.

Samples
-------

A sample is a 14-bit two's complement value in bits 13:0 of a 16-bit lane.
Bits 15:14 of a lane are ignored.

Stream k carries the 16 channels of slice k, channels ``16k`` to ``16k+15``.
A group is four adjacent channels. Beat b of an event on stream k carries
sample index ``s = b / 4`` of group ``g = b mod 4`` of that stream, and lane l
of the beat (bits ``16l+15:16l`` of the stream's 64 bits) holds channel
``16k + 4g + l``. An event is 2,048 beats on each stream, 512 sample indices of
64 channels.

``smp_first[k]`` is high on beat 0 of an event and low on every other beat.
The store takes beats from all four streams together, one from each stream in
the same cycle. Each stream has its own two-entry input buffer behind
``smp_ready[k]``, so a stream may run up to two beats ahead of the others.
A beat may be withdrawn or changed before it is taken.

.. list-table:: Encoder input behaviour
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - Idle, and the four head beats all have ``smp_first`` high, and the
       next buffer is free
     - An event starts with these beats.
   * - Idle, and the four head beats all have ``smp_first`` high, and the
       next buffer is not free
     - The beats wait. ``smp_ready`` falls once the input buffers are full.
   * - Idle, and any head beat has ``smp_first`` low
     - The four head beats are discarded, and STATUS.first_error of the
       encoder is set.
   * - Inside an event, a head beat has ``smp_first`` high
     - The beat is taken as an ordinary beat, and STATUS.first_error is set.
   * - The packers are behind (wide data, see below)
     - ``smp_ready`` falls until they catch up. No data is lost.

Events and buffers
------------------

The store holds two event buffers, 0 and 1. Events fill them in turn, 0
first after reset. The top keeps the state of each buffer.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - FREE
     - Empty. The encoder may start the next event in it.
   * - FILLING
     - The encoder is taking the event's beats.
   * - FULL
     - The encoder has taken the event's last beat and packed its last block,
       but a slice has not yet written the event's last word.
   * - READABLE
     - Every slice has written the event, or the event was dropped and every
       slice has seen its end. Line starts on it can be accepted.

A buffer becomes READABLE at most 77 cycles after its event's last beat is
taken.

A buffer returns to FREE when the point that carries the release bit is issued
to the output. A slice can report the end of an event while its buffer is still
FILLING, because a dropped event ends on every lane at once, so the top records
the slices' reports in FILLING and FULL alike. After a release point has been
accepted, the next line's setup is sent only once that point has been issued,
since the read buffer changes at that issue. Reads always use the oldest buffer that is not FREE, which is
buffer 0 after reset and changes at each release.

Compressed format
-----------------

Each group of each slice is compressed into its own stream of up to 256 words
of 64 bits (16,384 bits). Bit b of a stream is bit ``b mod 64`` of word
``b / 64``.

1. Residuals. Channel 0 of the group is kept as it is (14 bits signed).
   Channels 1 to 3 become their difference from channel 0 at the same sample
   index, ``x[i] - x[0]``, as 15-bit signed values.
2. Blocks. A block holds eight consecutive samples of one channel, sample
   indices ``8p`` to ``8p+7`` (block position p, 0 to 63). Its width W is the
   smallest number of bits that holds all eight values in two's complement
   (W = 0 when all are zero, at most 14 for channel 0 and 15 for the
   others). The block is W in 4 bits, then the eight values of W bits each,
   sample ``8p`` first, 4 + 8W bits in all.
3. Order. Blocks are packed without gaps, least significant bit first, in the
   order: position 0 channels 0, 1, 2, 3, position 1 channels 0 to 3, and so
   on up to position 63.

The event overflows when any stream of any group of any slice would pass bit
16,383. The event is then dropped: nothing more is written for it, STATUS.
overflow of the encoder is set, its COUNT (dropped events) is incremented, and
every point read from the event returns zero in every channel. Indices,
spread_error and index_end follow the requests on a dropped event as on any
other. The buffer is still taken through FULL and READABLE and must be released
as usual, so the beamformer keeps one read pass for each transmit event.

Line-offset entries
-------------------

For each event, 32-sample group G (sample indices ``32G`` to ``32G+31``,
G = 0 to 15) and channel, a 32-bit entry gives:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 13:0
     - Bit address, in its group's stream, of the channel's block at position
       ``4G``.
   * - 17:14
     - W of the block at ``4G``.
   * - 21:18
     - W of the block at ``4G+1``.
   * - 25:22
     - W of the block at ``4G+2``.
   * - 29:26
     - W of the block at ``4G+3``.
   * - 31:30
     - Zero.

Requests
--------

.. list-table:: ``req_data``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Name
     - Function
   * - ``2c+1:2c``
     - step[c]
     - Delay step of channel c (0 to 3), c = 0 to 63.
   * - 128
     - line_start
     - First point of a line.
   * - 132:129
     - start_group
     - With line_start: the 32-sample group G where the line starts.
   * - 133
     - line_end
     - Last point of a line.
   * - 134
     - release
     - Last point of the event. Implies line_end.
   * - 143:135
     - 
     - Reserved, write zero. Ignored.

Each channel has a read index. The point of a line start sets every index to
``32G + step[c]``. Every other point adds ``step[c]`` to the index. The point
returns, for each channel, the sample at its new index.

An index that would pass 511 stays at 512, and the channel then returns zero
for the rest of the line. Such a point is never held back by that channel.

Inside each group the spread of the indices of the channels that have not
passed 511 may be at most 16 samples. For a point whose spread is larger,
every channel whose index is more than 16 above the lowest index in its group
returns zero, and STATUS.spread_error of that slice is set. The indices are
kept as computed, so a later point whose spread is back within 16 reads
normally. The store never stops for a spread error.

Lines
~~~~~

``req_ready`` is low after reset, and low in the cycle after the point that
carries line_end or release has been accepted. The store is then between lines.

Between lines, the request waiting at the port is set up as the first point
of a line, whatever its line_start bit holds: the top sends its start group to
the slices, which read the line-offset table and decode the first blocks of
every channel. The top sends the setup once the read buffer is READABLE, and
each slice starts it only after every point of the previous line has been
copied into its output queue. ``req_ready`` rises once every slice has reported
the setup done, a credit is held and every slice's request queue has room. A request with line_start low
between lines, and a request with line_start high inside a line, set
STATUS.protocol_error of the top. The second kind is taken as an ordinary
point.

Once ``req_valid`` is high, it must stay high, with ``req_data`` unchanged,
until the request is taken. Inside a line, ``req_ready`` is high whenever a credit is held and every
slice's request queue has room.

.. list-table:: Line setup bound
   :header-rows: 1
   :widths: 60 40

   * - Measured from
     - Bound
   * - The latest of: the line's first request valid at the port, its buffer
       READABLE, and the previous line's last point issued. Measured to the
       acceptance of the line's first point.
     - 64 cycles

Output and credits
------------------

Points leave in the order in which they were accepted, each as one cycle of
``out_valid`` with its 64 samples on ``out_data``. The latency of a point is
the number of cycles from the cycle in which it is accepted (``req_valid`` and
``req_ready`` high) to the cycle in which its ``out_valid`` is high. It is at
most 14 cycles for every point whose fetches meet no bank conflict (an encoder
write or another group's fetch on the same bank in one cycle), and that
includes the first point of every line. Every accepted point leaves. One whose
fetches meet a bank conflict has no fixed bound. A point is issued four cycles
before its ``out_valid``.

The top holds a credit count, 0 after core reset, at most 63. One
``out_credit`` pulse adds one credit while ``out_active`` is high, and is
ignored while it is low. Each accepted point takes one credit. A credit that
arrives in the same cycle as an acceptance counts for the next acceptance,
since ``req_ready`` is registered: a count of zero keeps ``req_ready`` low in
the next cycle even if a credit arrives. A pulse that would raise the count
above 63 is ignored and sets STATUS.credit_error of the top.

``out_active`` rises in the first cycle after the core reset has left every
level, in the same cycle as every ``smp_ready`` rises, and the consumer should
then return one credit for each free entry of its buffer.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect of that reset alone
   * - ``rst_n`` low
     - 8 ``clk`` cycles
     - Clears both buffers to FREE, every queue, the line state, the credit
       count, the encoder and the slices' read state, and every core-domain
       register (SCRATCH, STATUS, COUNT, CONTROL) of every station.
       ``smp_ready``, ``req_ready`` and ``out_active`` are low from the first
       edge at which the synchronized reset acts until the reset has left every
       level. The ring keeps running, and reads then return the core's reset
       values. A ring write that reaches the core while the core reset acts
       is lost.
   * - ``ring_rst_n`` low
     - 4 ``ring_clk`` cycles
     - Clears only the ring stations and the ring side of the register
       crossings. ``ring_in_ready`` is low until every station is out of
       reset, and ``ring_out_valid`` stays low while it is. Bytes in flight
       on the ring are lost. The core keeps running.

At power-up, hold ``rst_n`` and ``ring_rst_n`` low together for at least 8
``ring_clk`` cycles. The core side of each register crossing has no reset of
its own, so a core reset never cuts a transfer in half, and the ring reset must
reach the stations before the core leaves its first reset.

Both resets are synchronized in the top with two-flop synchronizers, and the
synchronized reset reaches every level through the same number of register
stages, so that every level leaves a reset in the same cycle. A core reset
takes effect at most 6 ``clk`` cycles after ``rst_n`` falls, and ends at most
6 cycles after it rises. The ring reset likewise takes at most 6 ``ring_clk``
cycles. A transfer may be offered in the first cycle in which the ready signal
is high again.

Register ring
-------------

The ring is an 8-bit byte stream on ``ring_clk`` that enters at
``ring_in_*``, passes the stations of the encoder (station 0), slices 0 to 3
(stations 1 to 4) and the top (station 5), in that order, and leaves at
``ring_out_*``. Each level forwards every byte three ``ring_clk`` cycles later
(its input pin register, its station and its output pin register), changed
only where its station answers a read. Gaps between bytes are allowed.

A frame is three bytes: a header, then the data's low and high bytes. Frames
are counted from the end of the ring reset, so a frame must never be cut
short. A station is addressed by header bits 7:5.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:5
     - Station, 0 to 5. 6 and 7 address no station.
   * - 4
     - 1 for a write, 0 for a read.
   * - 3:0
     - Register.

A write takes the two data bytes into the register. A read replaces the two
data bytes with the register's value as the frame passes. Core-domain
registers are copied into the ring domain through a handshake, and a read
returns a value that the core held at most 8 ``ring_clk`` cycles before the
header passed the station. A write reaches the core at most 8 ``ring_clk``
cycles after the frame's last byte passed the station. A STATUS clear takes
effect in one ``clk`` cycle, which the crossing fixes only to within one
cycle: a flag set before that cycle is cleared, and one set in it or later
stays set. Writes to read-only
registers and to unused addresses are ignored, and reads of unused addresses
return zero.

.. list-table:: Registers of every station
   :header-rows: 1
   :widths: 10 14 8 68

   * - Reg
     - Name
     - Access
     - Content
   * - 0
     - ID
     - read
     - ``16'hC500`` plus the station number.
   * - 1
     - SCRATCH
     - read, write
     - 16 bits, core domain, 0 after core reset.
   * - 2
     - STATUS
     - read, write 1 to clear
     - Sticky flags, core domain, below.
   * - 3
     - COUNT
     - read
     - 16-bit counter, core domain, below. Wraps.
   * - 4
     - CONTROL
     - read, write
     - Bit 0 clock_force: keeps every clock gate of the level open. Other
       bits read zero. Core domain, 0 after core reset.

.. list-table:: STATUS and COUNT by station
   :header-rows: 1
   :widths: 18 50 32

   * - Station
     - STATUS bits
     - COUNT
   * - encoder (0)
     - 0 overflow, 1 first_error
     - Dropped events.
   * - slice (1 to 4)
     - 0 spread_error, 1 index_end (an index first passed 511; not set again
       while it stays at 512)
     - Points copied to the output queue.
   * - top (5)
     - 0 protocol_error, 1 credit_error, 3:2 state of buffer 0, 5:4 state
       of buffer 1 (0 FREE, 1 FILLING, 2 FULL, 3 READABLE); bits 5:2 are
       read-only
     - Points issued to the output.

Other STATUS bits read zero.

Partition ports
---------------

Every partition input and output is registered inside the partition, next to
its pin. The partitions take synchronous, active-high resets that the top has
already synchronized. The slice ignores its inputs in the first cycle in which
``core_reset`` is low and takes them from the next.

.. list-table:: ``cfs_encoder``
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``ring_clk``
     - in
     - Clocks.
   * - ``core_reset``, ``ring_reset``
     - in
     - Synchronous resets, active high.
   * - ``smp_valid[3:0]``, ``smp_ready[3:0]``, ``smp_data[255:0]``,
       ``smp_first[3:0]``
     - 
     - The top's sample ports, passed straight through.
   * - ``wl_valid[3:0]``
     - out
     - Write link word valid, lane k to slice k.
   * - ``wl_kind[7:0]``
     - out
     - Lane k in bits ``2k+1:2k``: 0 stream word, 1 table word, 2 end of
       event.
   * - ``wl_event[3:0]``
     - out
     - Buffer of the word.
   * - ``wl_group[7:0]``
     - out
     - Stream words: the group j of the word, bits ``2k+1:2k``.
   * - ``wl_addr[31:0]``
     - out
     - Stream words: the word address a (0 to 255). Table words:
       ``{1'b0, G[3:0], m[2:0]}``. Lane k in bits ``8k+7:8k``.
   * - ``wl_data[255:0]``
     - out
     - Lane k in bits ``64k+63:64k``. Table word m holds the entries of
       channels 2m (bits 31:0) and 2m+1 (bits 63:32) of the slice. End of
       event: bit 0 is 1 for a dropped event.
   * - ``ev_start``
     - out
     - Pulse: an event starts filling buffer ``ev_buffer``.
   * - ``ev_done``
     - out
     - Pulse: the last beat of the event in ``ev_buffer`` is taken and every
       lane has packed its last block.
   * - ``ev_dropped``
     - out
     - With ``ev_done``: the event was dropped before its last beat. An
       overflow found later shows only in the slices' ``eoe_dropped``, which
       is what decides that a buffer reads as zeros.
   * - ``ev_buffer``
     - out
     - Buffer of ``ev_start`` or ``ev_done``.
   * - ``buf_free[1:0]``
     - in
     - Level: the buffer is FREE.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - Ring bytes in.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - Ring bytes out.
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 
     - Scan. Chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``.

On each lane the words of an event come in this order: stream words of every
group as each fills, the table words of 32-sample group G (m = 0 to 7) once
the blocks of position ``4G+3`` of all four groups are packed, and after
position 63 the last, partly filled word of each group, the table words of
G = 15, and one end-of-event word. A lane carries at most one word a cycle,
and the slice takes every word offered, with no back-pressure. For a dropped
event the lanes stop sending stream words at once (a word already in flight
may still be written, at a valid address of the dropped buffer), and send the
end-of-event word once the event's last position has passed.

.. list-table:: ``cfs_slice``
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``ring_clk``, ``core_reset``, ``ring_reset``
     - in
     - As for the encoder.
   * - ``wl_valid``, ``wl_kind[1:0]``, ``wl_event``, ``wl_group[1:0]``,
       ``wl_addr[7:0]``, ``wl_data[63:0]``
     - in
     - One lane of the write link.
   * - ``rq_valid``
     - in
     - Request queue entry valid.
   * - ``rq_setup``
     - in
     - 1: a line setup entry for buffer ``rq_event`` at group
       ``rq_group``. 0: a point.
   * - ``rq_line_start``
     - in
     - For a point: the first point of a line, starting at ``rq_group``.
   * - ``rq_event``
     - in
     - Buffer of the setup entry.
   * - ``rq_group[3:0]``
     - in
     - Start group G.
   * - ``rq_steps[31:0]``
     - in
     - Steps of the slice's 16 channels, channel i in bits ``2i+1:2i``.
   * - ``rq_free``
     - out
     - Pulse: one entry has left the request queue.
   * - ``rd_ready``
     - out
     - Pulse: one more point's samples are in the output queue.
   * - ``setup_done``
     - out
     - Pulse: a line setup entry has completed.
   * - ``iss_pop``
     - in
     - Pulse: issue the oldest point of the output queue.
   * - ``ga_valid``
     - out
     - The issued point's samples are on ``ga_data``.
   * - ``ga_data[223:0]``
     - out
     - 16 samples, channel i of the slice in bits ``14i+13:14i``.
   * - ``eoe_valid``, ``eoe_event``, ``eoe_dropped``
     - out
     - Pulse: the slice has written the event's last word, or seen the end of
       a dropped event.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - 
     - Ring bytes.
   * - ``ring_station[2:0]``
     - in
     - The slice's station number, tied in the top to k + 1 for slice k,
       because the four copies are one hardened block.
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 
     - Scan, as for the encoder.

The slice's request queue holds 11 entries. The top counts its free entries:
11 after reset, one fewer for each entry sent, one more for each ``rq_free``.
The top counts ``rd_ready`` pulses for each slice, and sends ``iss_pop`` to all
four slices in the same cycle once each has at least one. ``ga_valid`` follows
``iss_pop`` by a fixed number of cycles. The output queue holds 8 points, and a
slice copies a point only while its output queue has room.

Storage in a slice
------------------

Word a of group j of buffer e is kept in bank ``(a mod 8 + 2j) mod 8`` at row
``{e, j[1:0], a[7:3]}``. A line-offset table row holds the entries of eight
channels (two groups) for one 32-sample group: row ``{e, G[3:0], h}`` holds
the slice's channels ``8h`` to ``8h+7``, channel ``8h+i`` in bits
``32i+31:32i``.

When an encoder write and a fetch need the same bank in one cycle, the write
goes first and the fetch waits. Writes and reads of one buffer never meet,
since a buffer is read only when READABLE and written only when FILLING.
