Slice tree with its long wires split
====================================

Review row S21: the routed slice of slice-route-4 had a mid-level net of its
port registers' tree reaching 17 sinks 126 um from its driver, and bank 4's
gated tree had leaf nets of 85 and 105 um; its input pin registers missed hold
by 44.1 ps at FF and bank 4's read registers saw 114 ps of clock slew.

Four tree stages were run from slice-route-4's placement (``3_place.odb``),
each with the whole of ``flow/common/post_cts.tcl`` (gate balance, port
clock balance, setup and hold repair at SS and FF), at 3 threads, in folders
of their own. Each was then judged on placement parasitics at SS and FF
(``report_checks -corner``). The tree builder's own figures (average sink
wire length, CTS-0101) did not move for the gated trees with the distance
limit alone, since those trees get no leaf buffers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Tree settings
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Clock buffers
   * - slice-route-4's tree (stock distance, no split)
     - -28.5
     - -15.3
     - -45.7 (``rq_line_start_pin``)
     - 1,912
   * - a: ``CTS_BUF_DISTANCE = 40``
     - -39.9
     - +12.9
     - -30.2
     - 1,840
   * - (b: cluster diameter 30, size 10; stopped, its clustering gave 70 more
       leaf buffers and no change to the gated trees)
     - 
     - 
     - 
     - 
   * - c: ``CLOCK_NET_SPLIT = 80``
     - -29.3
     - +20.9
     - -11.5
     - 1,977
   * - d: both
     - -16.2 (``root_gate.gate/ENA``)
     - +30.4
     - -3.2 (``rq_group_pin[0]``)
     - 1,905

``CLOCK_NET_SPLIT`` is ``flow/common/clock_split.tcl``: a clock net with five
sinks or more whose driver and sinks spread over more than 80 um gets one more
buffer level, and so does every other net of the same level of the same tree,
so that the level stays balanced; the sinks are cut into groups at most 40 um
across, each driven by a BUFx12 at its centre. In d it split the four level-2
nets of the port registers' tree and the leaf levels of banks 0, 2 and 4
(28 nets, 65 buffers). After d the longest clock nets are those from a driver
to a few of the new buffers (156 um to 8 buffers on the port tree's level 2,
96 um to one buffer in bank 4), with a single pin at the far end in place of a
cluster of registers.

Setting d is now the slice's (``flow/cfs_slice/config.mk``). Clock slew is not
seen on placement parasitics (no clock pin over 60 ps in any of the four), so
bank 4's slew is judged only on the routed slice (slice-route-5).
