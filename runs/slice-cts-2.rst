Slice tree with port clocks balanced before repair
==================================================

The first routed slice (run slice-route-1) missed hold by 46 ps at its input
pin registers and setup by 44 ps at its ``ga_data`` output registers. Its
database after the tree shows why: the 391 registers on port paths, most of
them on the free clock, are clocked up to 71 ps after the mean of the
16,398 registers, and sign-off allows 47 ps. The free branch hangs under a
chain of eight of the tree builder's delay buffers (``delaybuf_8_clk`` to
``delaybuf_15_clk``, 33.4 ps each) and ends in leaf nets that fan out 16 ways
over 100 um.

``flow/common/port_clock_balance.tcl`` was written for this. Within one clock
domain it takes delay buffers out of such a chain when the port registers
under it are late on average, moves a port register that is still off by more
than 25 ps to a leaf net nearby whose registers are clocked closer to the
mean, and gives a port register that is still 40 ps early a small buffer of its
own. On the database after the tree it brought the worst port register from
+70.8 ps to +46.0 ps (placement parasitics, slow corner).

Run slice-cts-2 built the tree again from the same placement with the step
ahead of repair (6 threads, run killed after its tree step)::

    Port clocks before: 391 port registers, worst -64.7 ps, 238 over 25 ps
    Port clocks: chain of 8 delay buffers ending at delaybuf_15_clk, 33.4 ps a buffer,
                 351 port registers +10.3 ps on average: 0 to take out
    Port clocks: moved 96 port registers
    Port clocks after: 391 port registers, worst +41.0 ps, 183 over 25 ps

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - slice-route-1
     - slice-cts-2
   * - Setup WNS
     - -44.4 ps (``ga_data[32]``)
     - -42.4 ps (``ga_data[12]``)
   * - Hold WNS
     - -46.0 ps (``rq_group_pin[2]``)
     - -49.0 ps (``rq_group_pin[2]``)
   * - Hold buffers
     - 2,791
     - 2,711
   * - Worst port register against the mean
     - +70.8 ps
     - +74.0 ps

Nothing was gained, because setup repair resized the root clock gate, whose
enable path was the worst endpoint (-78 ps). The whole gated tree then came
out 33 ps earlier, which moved the mean by one delay buffer and left the free
branch as late as before. The step now runs between setup repair and hold
repair when ``PORT_CLOCK_BALANCE = 1``. That order has not been run yet, so
the partitions keep it off and the routed slice comes from slice-route-1's
tree.

Hold at the input pin registers is a second matter. Their input budgets give a
minimum delay of zero against the mean arrival, and the 5% derates act on a
540 ps tree at both ends of the check, which costs about 54 ps at the slow
corner before any wire. Hold buffers on the input then run into the 70% setup
budget of the same pins, and repair stops (RSZ-0064). A shallower free branch,
or a minimum input budget derived from the driving register's clock-to-output,
is needed; neither is in place.
