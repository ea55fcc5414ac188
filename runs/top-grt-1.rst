Top, first global route
=======================

The top was floorplanned from the partitions' LEF abstracts, written from their
placed databases (``VIEW_STAGE`` at placement). The partitions came out larger
than planned (slice 188.8 x 189.0 um, encoder 108.3 x 214.9 um in its
abstract), so the die is 827.3 x 413.6 um, still 2:1. Channels between the
partitions are 11.71 to 12.00 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_encoder``
     - R0
     - 12.000, 99.264
   * - ``u_slice0``
     - R0
     - 132.288, 212.928
   * - ``u_slice1``
     - R0
     - 333.072, 212.928
   * - ``u_slice2``
     - MX
     - 132.288, 12.000
   * - ``u_slice3``
     - MX
     - 333.072, 12.000

Global routing on M2 to M7 finished with no overflow on any layer. Usage was
M2 12.5%, M3 6.0%, M4 5.0%, M5 1.2%, M6 1.6% and M7 0.03%.

The track count at a cut 1 um inside the array's east edge (review row R7,
``channel_tracks.rpt``)::

    Channel  Layer     Wires   Tracks      Use
    north    M2          145      303      48%
    north    M4           95      244      39%
    north    M6            2      183       1%
    north    all         242      427   (11.71 um wide; M4 and M6 tracks)
    south    M2          155      311      50%
    south    M4           79      250      32%
    south    M6            3      188       2%
    south    all         237      438   (12.00 um wide; M4 and M6 tracks)

The plan's estimate was about 280 wires in each outer channel. 242 and 237
crossed, and the router put 60% of them on M2, so the crossing has room.

What failed or was not checked:

- The clock tree of this run added 803 delay buffers, giving -7.4 ns of hold at
  ``req_data`` and -7.6 ns of setup. The tree balanced against the partitions'
  clock pins with views written before the partitions had a tree, so its
  timing means nothing yet, and the repair after global routing was stopped.
  The routing figures above come from a separate global route.
- 156 write-link pins of the mirrored south row are off track, because the
  slice's ``wl_*`` pins are on M6 and its east pins on M4. The slice's link pins
  move to M4 in its next floorplan.
- The request and output register fences were ignored as inclusive regions.
  They are exclusive now, and placement has not been rerun.
- The saved picture is the floorplan and grid, not a congestion heat map,
  because the display settings are not applied when the picture is written
  without a window.
- No scan stitching, IR, DRC or timing of the top was run.
