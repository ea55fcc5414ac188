The sign-off command's DRC step on the fifth top, tried again
==============================================================

The rows ``cfs_top:drc`` and ``cfs_top:lvs`` are ``tool:`` rows: on the
second routed top the command's DRC step grew by about 0.27 GiB a window and
was killed by the kernel at 44.1 GiB after 127 of its 801 windows
(runs/top-drc-1.rst). With signoff 1.6d it was tried again on the fifth top
after its second ECO (runs/top-eco-2.rst):

``signoff run signoff/cfs_top.toml --only drc,lvs -j 8 --out build/signoff/top_drc2``

A watch script sampled memory every 30 seconds and would have stopped the run
below 5 GiB of available memory; the top's targets and scan flush ran beside
it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Time (UTC)
     - State
   * - 00:15 to 00:41
     - the GDS held to the database and cut into 810 window files; the
       command's process at 4 to 12 GiB
   * - 00:41 to 00:59
     - 243 windows checked (about 13 a minute); the command's process at 7
       to 22 GiB, and at 7 GiB from 00:50 on, with at least 19 GiB of the
       machine free throughout
   * - 01:13
     - 444 windows checked, the command's process at 7 GiB
   * - 01:50
     - all 810 windows checked; the command's process at 7 to 8 GiB to the
       end

LVS, which the command ran beside the DRC step, passed after 33 minutes (7
of 7 items: the GDS's metal and vias traced to every pin, supplies too; the
partitions traced to their pins). DRC passed after 95 minutes (3 of 3 items,
810 of the die's 4,050 windows); 680,208 markers lie in the 18 rules that
stock blocks break too and are not judged. Verdict of the partial run:
SIGNOFF PARTIAL, 2 passed.

So the step no longer grows with the windows as it did on the second top, and
the rows ``cfs_top:drc`` and ``cfs_top:lvs`` are removed from
``signoff/pending``.
