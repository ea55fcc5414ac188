Encoder to GDS
==============

The encoder was floorplanned again with its SRAMs on the M4 tracks and the
8 um pin channels (review row S8), then placed, given its tree and routed to
GDS on six threads. Placement gave -0.2 ps WNS at the slow corner. After the
tree, setup was repaired to +1.1 ps and hold to +15.0 ps with 1,573 hold
buffers. Global routing had no overflow, and detailed routing converged in
seven iterations::

    23479. 2816. 2087. 63. 6. 6. 0.

against 18,837 after six iterations with the SRAM pins off their tracks
(runs/encoder-route-1.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak memory (MB)
   * - Global placement
     - 680
     - 1,485
   * - Clock tree and repair
     - 119
     - 1,571
   * - Global route and repair
     - 346
     - 2,214
   * - Detailed route
     - 3,104
     - 21,601
   * - Fill, merge and final report
     - 206
     - 2,453

The flow's own final report was skipped (``SKIP_REPORT_METRICS``), so the
routed timing is the sign-off run's. The GDS holds the SRAMs as empty cells,
since the kit gives them no layout.

.. image:: ../doc/images/encoder_routed.png
   :width: 280
   :alt: Routed encoder: transpose SRAMs on the west side, logic to the east
