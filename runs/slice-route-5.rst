Slice with its tree's long wires split
======================================

The slice of run slice-route-4 was built again from its placement
(``3_place.odb``, unchanged) with the tree settings chosen in run
slice-cts-3: buffers every 40 um on the tree's own segments
(``CTS_BUF_DISTANCE = 40``) and one more buffer level on each tree level that
holds a net over 80 um (``CLOCK_NET_SPLIT = 80``, ``flow/common/clock_split.tcl``;
review row S21). The tree stage ran at 3 threads, global and detailed routing
at 8, in a folder of its own that then took the slice's place with the
earlier stages' files. The global route ran twice: ORFS's ``do-route`` target
starts with global routing, so the second run (18.7 minutes, 8 threads) is
the one routed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - slice-route-4
   * - Clock tree
     - 28 nets split, 65 buffers; port registers +27.2 ps on average before
       port balance (one delay buffer taken out); at the stage's end setup
       -16.2 ps, hold +30.4 ps at SS and -3.2 ps at FF on placement
       parasitics
     - hold -46.5 ps at ``rq_line_start_pin``
   * - Global route
     - no overflow, 978,933 um; setup +0.01 ps, hold -5.9 ps with the 15 ps
       margin (173 hold buffers)
     - no overflow, 981,931 um; setup +0.02 ps, hold -53.6 ps (230 hold
       buffers)
   * - Detailed route
     - 41,442, 5,298, 3,592, 101, then 0 violations; 74 minutes, 39.1 GB
     - 40,958, 5,197, 3,645 ... then 0; 68 minutes, 38 GB

Sign-off
--------

``signoff run signoff/cfs_slice.toml -j 4 --record`` (47 minutes; its first
try was killed by the kernel at 15:13 while the top was being routed beside
it, since it was started with an OOM score of 1000 for that case). The first
whole run ended SIGNOFF FAIL on one item only: ``clocks`` found nothing
failing under the pending row ``cfs_slice:clocks`` and asked for its removal.
The row was removed, the slack row renewed, and the whole run repeated (see
the end of this record).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - slice-route-4
     - This run
   * - Setup, func, SS
     - -29.9 ps, 208 endpoints
     - -21.8 ps, 105 endpoints (``fill.group[2].engine.word[2]`` to
       ``fill.group[2].engine.view[115]``)
   * - Output setup, SS
     - -4.8 ps (``ga_data[5]``)
     - +2.7 ps
   * - Hold SS / TT / FF
     - -15.7 / -35.2 / -44.1 ps
     - +18.9 / +1.6 / -5.6 ps (``rq_group`` to ``rq_group_pin[0]``, 23
       endpoints at FF, both modes)
   * - Clock slew at TT
     - 113.6 ps, 23 pins over 60 ps
     - 35.3 ps, none over (pass)
   * - Port skew
     - 30.9 ps
     - 24.4 ps at SS (pass)
   * - IR drop, power
     - 0.24%, 46.2 mW
     - 0.20%, 46.2 mW
   * - Routing, DRC, LVS
     - pass
     - pass (0 router markers; 258 deck rules)

The clock slew and port skew now pass, and the input-pin hold that S21 traced
to the long port-register tree net fell from -44.1 to -5.6 ps at FF. What
remains open is 21.8 ps of setup inside the fill engine and 5.6 ps of hold at
one input pin register; the slice's scripted ECO (``make -f
flow/Makefile.partitions eco-slice``) was not run on this database in this
session, since a change to the slice's views would have to be followed by the
top's ECO again.

The slice's abstract is not the one that the fifth top was routed on: its
obstructions now reach 204.803 um of the slice's 205.2 um height, against
204.755 um. The top's ECO takes the new abstract in (runs/top-route-5.rst).

The repeated whole run
----------------------

The repeat was killed twice by the kernel (started with a raised OOM score
beside the top's ECO and sign-off) and ran through the third time, beside
the top's sign-off: every check passed as in the first run but ``routing``,
whose rule check lost a tile to the kernel (``openroad exited with -9``),
so it ended SIGNOFF FAIL (24 passed; failed: routing; open: size, slack).
The first run's routing check had passed (0 violations) on the same
database.

A fourth whole run, with nothing else running on the machine
(``signoff run signoff/cfs_slice.toml -j 10 --record``, 25 minutes), ended
SIGNOFF OPEN: 25 checks pass (routing, DRC, LVS, clocks, IR, power, rtl,
equiv, gatesim, mutants among them) and only ``size`` and ``slack`` stay
open, with the figures above. ``runs/signoff.csv`` holds this run's figures.
