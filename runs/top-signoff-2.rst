Whole sign-off run of the top of record
=======================================

The top of record is the fifth routed top after its second ECO
(runs/top-eco-2.rst), finished again from its kept routed database, on the
partitions' views with the derates in their arcs (runs/view-derate-1.rst).
Until this run its checks had passed or failed in two separate runs, every
check but DRC and LVS in one (runs/top-eco-3.rst) and DRC and LVS in the
other (runs/top-drc-2.rst).

Command, run alone on the machine apart from the fourth ECO's finish and
its timing (runs/top-eco-4.rst)::

    signoff run signoff/cfs_top.toml -j 8 --record

It took 1 hour 54 minutes (DRC 6,834 s over 810 windows, routing 3,788 s,
LVS 2,270 s, IR 2,181 s). The command's process stayed at 15 to 22 GiB.

Verdict: SIGNOFF FAIL, 25 checks passed; open: slack, clocks, electrical,
levels; failed: record, only because its pending row ``cfs_top:record``
("no whole run of the top reached its verdict") no longer had anything
failing under it. The run wrote the top's 25 figures to
``runs/signoff.csv``, and the row is removed, so the same run now stands
OPEN on the remaining rows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - slack
     - setup func SS -36.2 ps (``u_request.rq_steps[67]`` to
       ``u_slice2/rq_steps[3]``, 52 of 5,561 endpoints, -718.4 ps in all);
       output setup func SS -10.3 ps (``out_data[161]``, 3 of 922); hold met
       at every corner in both modes (worst +6.9 ps at FF)
   * - clocks
     - port skew 47.32 ps against 47.15 ps at FF at
       ``u_gather.slice_part[3].gather_data[11]``, one of 1,044 port
       registers; clock slew passes
   * - electrical
     - slew 352.6 ps against 320 ps at ``wire27997/A``, 5 pins at SS in both
       modes; capacitance passes
   * - levels
     - both partitions' reports say OPEN (cell bars, and the slice's slack)
   * - drc
     - pass: 258 rules; 0 wires, vias or pins of the database missing from
       the GDS
   * - lvs
     - pass, 7 of 7 (the GDS's metal and vias traced to every pin; the
       partitions traced to their pins)
   * - routing
     - pass: 0 of 19,358 signal nets open, 0 violations, 0 shorts
   * - power, ir, grid
     - 209.4 mW at TT on the workload (100% of 46,690 pins annotated);
       static drop 1.958% VDD and 1.848% VSS against 2.25%, at slice 0
   * - coverage, mutants
     - lines 100% (1,131), branches 99.6% (542 of 544); mutants 86.7% and
       80% (control)
   * - everything else
     - lock, size, structure, equiv, design, crossings, bench, rtl,
       parasitics, corners, gatesim, placement, constrained, exceptions,
       sdc, macros, goals pass

The figures equal those of the two separate runs, as they should for the
same layout and views.
