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

So the step no longer grows with the windows as it did on the second top. Its
verdict, and the LVS step after it, had not come when this record was
written; the rows stay ``tool:`` rows until a run reaches them.
