Whole sign-off run of the fifth ECO's top (new top of record)
=============================================================

The fifth ECO's top (runs/top-eco-5.rst) was better than the top of record
(the second ECO's, runs/top-signoff-2.rst) on every open item of the
sign-off timing group: setup -18.2 ps at 5 endpoints against -36.2 ps at 52,
output setup met, port skew met, slew 2 pins against 5. Its finished files
(``5_route.odb``, ``5_route.sdc``, ``6_final.*``) were copied into
``build/flow/cfs_top/results``, the second ECO's kept in
``build/flow/cfs_top_eco2_keep``, and the pending rows brought up to date
(``cfs_top:clocks`` removed, ``cfs_top:slack`` and ``cfs_top:electrical``
given the new figures) before the run.

Command, run with the project's flat timing and scan flush beside it (no
other layout job)::

    signoff run signoff/cfs_top.toml -j 8 --record

It took 1 hour 57 minutes (DRC 6,716 s, routing 3,651 s, LVS 2,271 s, IR
1,837 s, mutants 1,454 s).

Verdict: SIGNOFF OPEN, 26 checks passed; open: slack, electrical and levels,
each on its pending row; not applicable: frozen, antenna, rebuilt, faults,
record. The run wrote the top's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - slack
     - setup func SS -18.2 ps (``u_request.rq_steps[80]`` to
       ``u_slice2/rq_steps[16]``, 5 of 5,561 endpoints, -42.7 ps in all);
       output setup func SS +5.4 ps (``out_data[355]``); hold +15.8 / +16.4
       / +8.5 ps at SS / TT / FF in both modes
   * - clocks
     - pass: port skew 34.2 ps at SS (``u_gather.out_valid``, early), 22.1
       ps at TT and 28.8 ps at FF (``u_gather.slice_part[3].gather_data[11]``)
       against 47.15 ps; clock slew 31.3 ps at TT against 60 ps
   * - electrical
     - slew 330.3 ps at ``wire27885/A`` and 326.7 ps at ``wire27741/A``
       against 320 ps, at SS in both modes; capacitance and port buffers pass
   * - levels
     - both partitions' reports say OPEN (cell bars, and the slice's slack)
   * - drc
     - pass: 258 rules; 0 wires, vias or pins of the database missing from
       the GDS; 0 cells differ
   * - lvs
     - pass, 7 of 7 (0 shorts, 0 of 19,502 nets open, every port labelled)
   * - routing
     - pass: 0 of 19,500 signal nets open, 0 violations, 0 shorts, nothing
       above M7
   * - power, ir, grid
     - 209.4 mW at TT on the workload (100% of 46,974 pins annotated);
       static drop 1.958% VDD and 1.848% VSS against 2.25%, at slice 0
   * - coverage, mutants
     - lines 100% (1,131), branches 99.6% (542 of 544); mutants 86.7% and
       80% (control)
   * - everything else
     - lock, size, structure, equiv, design, crossings, bench, rtl,
       parasitics, corners, gatesim, placement, constrained, exceptions,
       sdc, macros, goals pass

Routing passes here on the database on which the sixth ECO's detailed route,
after reading it back, met 139 M1/M2 spacing violations (runs/top-eco-6.rst,
review row S28).

The project's own checks on this top
------------------------------------

- Scan flush (``make scan-flush-top``, Icarus, 4,401 s): 9 chains (8 on clk
  of 9,888 to 9,894 flops, one of 796 on ring_clk), 0 of 256 bits wrong on
  each: PASS.
- Flat timing (``make flat-timing`` with ``FLAT_TOP_NETLIST`` and
  ``FLAT_TOP_SPEF`` naming the netlist and parasitics of the sign-off timing
  run on this same database, ``build/signoff/eco5_timing``): func slow setup
  -23.7 ps (425 endpoints; slice 2's request inputs at -23.7 ps, slice 0's
  at -3.9 ps), func fast hold -0.1 ps (2 endpoints), shift fast hold -2.1 ps
  (1 endpoint), shift slow met; partition clock arrival spreads 65.2 to
  169.7 ps against 30 ps. On the second ECO's top these were -48.7, -4.0,
  -7.0 ps and 75 to 172 ps. MISS, row ``flat_timing`` in
  ``signoff/pending``.
- ``make targets`` without its power part (``bash scripts/targets.sh
  utilization channels vt ir``): all pass; channels 11.688 to 12.000 um,
  SLVT share 3.84% of the design (the top's own cells 13.10%),
  static drop of the top plus the worst partition
  2.221% VDD and 2.148% VSS against 3%. Its power part (``bash
  scripts/targets.sh power``, 45 minutes): idle against full load 4.82% for
  the design (10.30 of 213.64 mW; the top's own cells 18.91%, slice 3.49%,
  encoder 6.58%), limit 15%: PASS.
