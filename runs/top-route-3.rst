Top to GDS with cut rows and channel-fed partition clocks
========================================================

The top was built again from synthesis to GDS on the same partition views as
run top-route-2 (``make -f flow/Makefile.top place-top`` with 4 threads, the
tree with 4, ``finish-top`` with 8), with three changes made from that run's
report and database:

- ``keepout.tcl`` runs after the rows are cut (``POST_TAPCELL_TCL``). Run
  top-route-2 had held the reset synchronizers at mid-height before the cut,
  and rows that hold a placed cell are not cut (ODB-0386): eight rows ran
  through the encoder and the slices, and their rails shorted to the
  partitions' M2 obstructions. This run's tapcell step left no row uncut.
- ``partition_clock_feed.tcl`` feeds each partition clock pin whose feed
  crosses another partition through the channels, one BUFx12 every 45 um,
  and lines each partition's registers (pin arrival plus the slow view's
  insertion delay) up with the mean of the top's free port registers.
- ``trunk_registers.tcl`` moves a register that the tree builder left on a
  trunk net to the nearest leaf net of the same gate or clock port.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - every row cut at the partitions' halos (no ODB-0386)
   * - Clock tree
     - one register (``u_request.freed[3]``) moved off a trunk; 10 buffers
       ahead of the clock gates; the encoder's clk fed 448 um through the
       channels by 10 buffers, its tap moved six levels up the tree to the
       root net; its ring_clk fed 214 um by 5 buffers; 4, 3, 4 and 3 buffers
       ahead of the slices' clk pins. Placement parasitics, slow corner:
       every partition's registers within +5.1 to +7.5 ps of the top's
       free port registers (1,116 ps). 1,815 hold buffers. 2.6 minutes.
   * - Global route
     - no overflow, 884,982 um, 124 hold buffers, 14.6 minutes
   * - Detailed route
     - 3,658, 478, 263, 13 and 6 violations, then 0 after 29 iterations;
       61 minutes, 32.0 GB peak (8 threads, beside the slice's clock tree
       and global route)

The flow's own setup figure (-148.6 ps at ``u_encoder/scan_in[6]``) is on a
scan path: the flow leaves ``scan_en`` free, so it times shift paths at the
functional period, which sign-off does not.
