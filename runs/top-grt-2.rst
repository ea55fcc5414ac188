Top on the current RTL, to global route
=======================================

The top built again from synthesis on the current RTL, on the views of the
signed-off encoder (encoder-scan-1) and of the routed slice before its ECO
(slice-wake-1), written one corner a session (``make -f flow/Makefile.top
views``, then ``grt-top`` at 6 threads). Synthesis to global route took 20
minutes; the global route step 10.8 minutes at 3.8 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 6,591 cells at the top (973.8 um2)
   * - Clock tree
     - the partition clock feeds put the slices' registers within -12.1 to
       -10.3 ps and the encoder's within -5.5 ps of the top's port registers'
       mean, which is 1,219.5 ps at SS (994.1 ps on the former slices,
       runs/top-eco-2.rst); 1,080 hold endpoints, 22 hold buffers
   * - Global route
     - no overflow, 812,445 um; setup -1.3 ps (``out_data[686]``); hold
       -151.9 ps at ``u_registers.top_station.read_value[4]`` with 658
       endpoints under the 10 ps margin, 24 hold buffers (RSZ-0064)

Not routed: the hold misses below need changes to the top's tree first.

Hold misses read on the global-routed database
----------------------------------------------

An STA session on ``5_1_grt.odb`` routed globally again with the flow's
settings and timed on the global route's parasitics (the flow keeps neither
in the database):

- The request registers behind ``u_request.request_gate``: -97.3 ps at SS and
  -75.7 ps at FF from ``req_data[134]`` to ``request[134]``, ``accepted`` at
  -40.7 ps, and ``req_ready`` and five more request bits at -8 to -15 ps at FF.
  The input budget counts from ``u_issue.arrived[3]``'s clock, 1,147.5 ps at
  SS, the register nearest the mean clock arrival over every register and
  partition clock pin; the request registers are clocked at 1,315 ps. At the
  tree stage the gate balance had put that branch +19.9 ps from the ten free
  port registers' 1,219.5 ps, and the global route's parasitics moved it and
  the rest of the top's registers apart by about 75 ps each way.
- The ring station: ``read_value[4]`` at -153.7 ps and ``read_value[2]`` at
  -143.0 ps at SS, six more station registers at -15 to -54 ps. The capture
  clock leaves the level-4 buffer ``clkbuf_4_7_0_ring_clk_regs`` at (314,
  338) um through ``wire26137`` at (317, 304) um, whose net to
  ``wire26136`` at (509, 272) um carries 63.2 fF and reads 874 ps of slew and
  291 ps of wire delay on the global route (the net crosses slice 1's
  column); the launch clock reaches the station through
  ``clkbuf_4_12_0_ring_clk_regs`` at (317, 138) um on another route. With
  placement parasitics the same path keeps +64.3 ps at FF.

Second tree: tree nets through the channels
-------------------------------------------

``partition_clock_feed::tree`` (``TOP_CLOCK_CHANNELS = 1``, in the tree
stage's ``post_cts.tcl`` after the splits) feeds each sink of the top's own
tree whose straight feed crosses a partition through the channels, as the
partitions' clock pins already were. From the same placement, the tree and
global route ran again (13 minutes at 4 threads): 11 of 3,201 tree sinks
were fed, with 80 buffers, all but one on the ring clock (the level-4
buffers to the station's split buffers, 251 to 383 um through the
channels).

.. list-table::
   :header-rows: 1

   * - Global route
     - First tree
     - Second tree
   * - Overflow, wire
     - 0, 812,445 um
     - 0, 812,953 um
   * - Setup (flow)
     - -1.3 ps
     - -1.0 ps (``out_data[686]``)
   * - Hold, ring clock (global route parasitics)
     - -153.7 ps at SS
     - +0.2 ps at FF, +14.1 ps at SS
   * - Hold, core clock (global route parasitics)
     - -97.3 ps at SS
     - -97.2 ps at SS (``request[134]``), -40.6 ps (``accepted``); at FF
       the encoder's sample inputs at -21.6 to -27.5 ps

The request branch is unchanged: its registers are clocked at 1,349.1 ps,
+168.6 ps after the input budget's reference register
(``u_buffers.state[1][0]``, 1,180.5 ps), behind the gate balance's two delay
buffers (98.9 ps) and a long feed in the east region that the global route's
repair buffered again (``max_length26119``).

Next: the top routed from this global route once the slice's ECO has left the
memory free, then its ECO on sign-off's parasitics (the request gate's delay
buffers, hold at the encoder's sample pins) with the slice's new views.
