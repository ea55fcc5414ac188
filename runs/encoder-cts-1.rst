Encoder clock tree, first run
=============================

The first clock tree of the encoder was built from its placed database
(synthesis with 120 inferred clock gates of at least 16 flops, BUFx12 tree,
clock wires estimated on M5). Hold repair after the tree then stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10892 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Trees were then built from the same placement without repair, to find the
cause. With the tool's own buffer choice (BUFx24), the slow corner gave::

    264.28  network latency lane[3].packer.collect.row[7][21]$_DFFE_PP_/CLK
    657.83  network latency lane[2].packer.collect.row[1][46]$_DFFE_PP_/CLK

The tree builder put the 120 inferred gates on a tree of their own under the
root gate, built a further tree under each gate, and then balanced the free
branches against the gated ones with chains of delay buffers: ten BUFx24 in
series (340 ps) ahead of the ungated ring-station flops and five (150 ps) under
the root gate. The root gate's enable, launched by leaf flops at 628 ps, then
reached the gate, clocked at 118 ps, 204 ps late. Flops at the partition pins
were clocked 126 ps after the gated flops that they feed.

.. list-table::
   :header-rows: 1

   * - Tree (no repair)
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Hold misses (SI pins)
   * - BUFx12, levels balanced
     - -226.7 ps
     - -108.7 ps
     - -44,482 ps
     - 
   * - Tool's buffers
     - -204.3 ps
     - -93.3 ps
     - -61,880 ps
     - 3,969 (3,374)
   * - Tool's buffers, no insertion delay
     - -273.9 ps
     - -497.0 ps
     - -572,754 ps
     - 
   * - Tool's buffers, chains stitched again by leaf
     - -204.3 ps
     - -93.3 ps
     - -16,636 ps
     - 894 (290)

Most hold misses were on scan links between flops of different gates, since
the chains were stitched by location before the tree existed.

Two changes followed. Synthesis no longer infers clock gates
(``CLOCK_GATE_MIN_FLOPS`` = 0), so enables are load muxes and only the RTL's
own gates (the partition root gates, the slice's bank, table, queue and output
entry gates, and the top's request and gather gates) remain. After the tree,
the chains are stitched again with the flops of each clock leaf together
(``flow/common/scan_restitch.tcl``), before hold is repaired. Both partitions
were synthesized and placed again with these changes.
