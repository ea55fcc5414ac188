First synthesis
===============

Every level was synthesized with the flow's own script (flow/common/synth.tcl):
RVT mapping, flat, synchronous resets folded into the enables, enable groups of
16 flops or more gated with ICGx1, then every flop swapped for its scan twin
before placement. ``DECODERS`` is 6. The top's count comes from a Yosys mapping
with the partitions as black boxes.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Planned cells
     - Locked size bar (1.5 x)
     - Cells
     - Flops
     - Clock gates
   * - ``cfs_slice``
     - 24,000
     - 72,000
     - 84,314
     - 15,786
     - 165
   * - ``cfs_encoder``
     - 20,000
     - 60,000
     - 50,691
     - 11,469
     - 125
   * - ``cfs_top`` (own)
     - 9,000
     - 27,000
     - 3,224
     - 2,358
     - 10

The store as a whole holds about 391,000 cells (four slices, the encoder and the
top), about three times the planned 125,000. The flops alone explain most of
it. A slice needs 5,404 flops of slots, 3,048 of decoder pipelines, 2,905 of
group windows and 1,792 of output queue. An encoder lane needs about 2,800.

``DECODERS`` cannot bring the total near the plan. At 4 the fill side drops by
about 9,400 generic cells (from 62,292 to 52,889), but its measured decode rate
falls to 0.21 to 0.24 block positions a cycle for each group, below the 0.25 that
two samples a cycle need. The throughput target stands, so ``DECODERS`` stays at
6 and the specification's planned size is corrected to these counts.

The slice is over the locked size bar by 12,314 cells. It stays open as
``cfs_slice:size`` until the fill side is made smaller.
