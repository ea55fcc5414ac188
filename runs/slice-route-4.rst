Slice rebuilt on a new build machine
====================================

The build folder of the earlier sessions was gone, so the slice was built
again from synthesis to GDS from the committed files
(``make -f flow/Makefile.partitions finish-slice PARTITION_CORES=8``; 2 h 47
min in all, detailed routing 68 minutes and 38 GB) and judged by a whole
sign-off run (``signoff run signoff/cfs_slice.toml -j 8 --record``). The RTL
and the slice flow are those of run slice-route-3; placement ran at 8 threads
instead of 4.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - slice-route-3
   * - Synthesis
     - 109,459 cells
     - 109,459 cells
   * - Placement
     - -13.7 ps (placement repair report)
     - -10.7 ps
   * - Clock tree
     - port registers -37.3 ps worst of the mean (69 of 390 over 25 ps);
       hold -46.5 ps at ``rq_line_start_pin``, 1,965 hold buffers
     - the same
   * - Global route
     - no overflow, 981,931 um; setup +0.02 ps, hold -53.6 ps (230 hold
       buffers)
     - the same
   * - Detailed route
     - 40,958, 5,197, 3,645 ... violations, then 0
     - the same

From the tree onwards every figure equals slice-route-3's: the placement
thread count moved the placed report by 3 ps, not the result.

Sign-off
--------

Verdict SIGNOFF OPEN: every failing item stands in ``signoff/pending``
(size, slack, clocks); 24 checks pass. The figures equal slice-route-3's:

- setup -29.9 ps at SS (208 endpoints, ``fill.decoder[0]`` to
  ``fill.store[1].slots``), output setup -4.8 ps (``ga_data[5]``);
- hold -15.7 ps at SS, -35.2 ps at TT, -44.1 ps at FF, all at the input pin
  registers (``rq_line_start`` to ``rq_line_start_pin``, 111 endpoints at FF);
- port skew 30.9 ps (pass), clock slew 113.6 ps at
  ``fill.bank[4].storage.read_data[61]`` (23 pins over 60 ps);
- IR drop 0.24%, power 46.2 mW (typical, workload), 99,542 cells without
  buffers and ties (bar 72,000).

Cause of the input-pin hold and the clock slew
----------------------------------------------

Read from the clock tree stage's database (``4_cts.odb``, placement
parasitics) with ``report_checks`` and a list of the clock nets by the
distance from their driver to their farthest sink:

- ``rq_line_start_pin`` hangs on ``clkbuf_leaf_19_clk_regs``, which is fed by
  ``clknet_2_3_0_clk_regs``: a mid-level net of the port registers' tree with
  17 sinks up to 125.6 um from its driver and 56 fF of load. Its far end sees
  210 ps of slew and 70 ps of wire delay at FF; the leaf buffer after it takes
  130 ps at SS. The register is therefore clocked relatively later at FF than
  at SS, so hold at FF needs about 45 ps more while setup at SS has 53 ps
  left, and hold repair stops (RSZ-0064, no change over 2,000 iterations).
- ``clknet_2_2_0_clk_regs`` (123.1 um) is the same kind of net, and bank 4's
  gated tree has leaf nets of 104.7 and 85.4 um (``fill.bank[4]``), where the
  23 pins over the clock slew limit are.

Only three clock nets of 2,021 run over 100 um. A distance limit on the tree's
wires (``CTS_BUF_DISTANCE``) or a split of those nets is the next change to
the slice's tree; it was not made in this session, since a new slice tree
would have moved the whole top by a further two hours. Review row S21.
