Fifth ECO of the fifth top: every signal net routed again
=========================================================

Run on 2026-12-26 at commit "Top ECO: full signal route (ECO_FULL_ROUTE),
clock trim ..." (the flow pieces were written for this run and committed
after it, unchanged). Input: the fourth ECO's routed top
(runs/top-eco-4.rst, ``5_route_eco4.odb``, with its one short) and the
parasitics of the sign-off timing run on it (``build/signoff/eco4_timing``).

Command::

    make -f flow/Makefile.top eco-top \
        ECO_IN_ODB=build/flow/cfs_top_eco4_keep/5_route_eco4.odb \
        ECO_IN_SDC=build/flow/cfs_top_eco4_keep/5_route.sdc \
        ECO_SIGNOFF_RUN=build/signoff/eco4_timing \
        ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=10 ECO_HOLD_SETUP_MARGIN=15 \
        ECO_REPAIR_DESIGN=1 ECO_CLOCK_TRIM=delaybuf_15_clk ECO_FULL_ROUTE=1 \
        ECO_ADOPT=0 TOP_CORES=10

Why these settings
------------------

- ``ECO_FULL_ROUTE=1`` (new): every signal net loses its wires and is
  routed from a full global route; clock nets keep theirs unless their pins
  changed. The fourth ECO's incremental route left a short that three
  routing repairs could not mend, and a database read back started its
  detailed route with 130 to 160 violations that the routing session had
  not reported (review row S28). Every full route of the top had ended
  clean.
- ``ECO_CLOCK_TRIM=delaybuf_15_clk`` (new): on the fourth ECO, port skew
  failed at FF at ``u_gather.slice_part[3].gather_data[11]`` (47.60 ps
  against 47.15 ps). Its leaf's 15 registers lie within 1.5 ps of it, so the
  whole gated branch is late; its clock gate hangs under a chain of five
  tree-builder delay buffers (``delaybuf_11_clk`` to ``delaybuf_15_clk``,
  about 16 ps each at FF) that feeds nothing else. One is taken out.
- Setup margin 30 ps: the fourth ECO lost 32.4 ps from its estimate (+20.0)
  to sign-off (-12.4).

ECO steps (its own estimates: SS setup, worst hold)
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Setup WNS / TNS
     - Hold WNS
   * - Before (the fourth ECO's top on its sign-off parasitics)
     - -12.4 / -19.8 ps
     - +7.0 ps
   * - Partition clock balance: encoder -2.4 ps, slices -6.6 and +13.4 ps
       from the port registers' mean; nothing changed
     - -12.4 / -19.8 ps
     - +7.0 ps
   * - Clock trim: ``delaybuf_15_clk`` out, the gate branch's input from
       788.8 to 754.3 ps at SS
     - -12.4 / -19.8 ps
     - +7.0 ps
   * - Slew repair (52 buffers on 37 nets)
     - -12.4 ps
     - +7.0 ps
   * - Setup repair (236 cells resized: 55 up, 181 threshold swaps; the 30 ps
       goal not reached at ``u_slice2/rq_steps[10]``), hold repair (10
       buffers, RSZ-0064 at ``u_request.req_ready``)
     - +15.1 / 0 ps
     - +9.2 ps
   * - Slew drivers (``flow/common/slew_drivers.tcl``): the five pins of
       sign-off's report now hang on the slew repair's new buffers, estimated
       at 12 to 21 ps; nothing resized
     - +15.1 ps
     - +9.2 ps

The slew repair's new nets are timed without wire parasitics
(``EST-0027 no estimated parasitics``): the ECO reads sign-off's SPEF and sets
no estimate source, so a net that the ECO creates has no wire load in its
estimate. A probe that set the placement estimate and then read the SPEF
again, so that new nets would be estimated and the rest keep sign-off's
parasitics, made ``repair_timing`` stop with signal 11. Review row S28.

Detailed route: 19,016 signal nets (3,061 touched by the changes, 15,956
more for the full route); 4,746 violations after the first pass, 111 at the
fifth iteration, 5 at the twelfth and 0 at the seventeenth, after 62 minutes
at 10 threads (42.6 GB at its peak, the most of any top route so far). The
routing repair found no marker and no net without wires.

Sign-off timing group on it
---------------------------

``signoff run build/eco5/cfs_top.toml --only timing -j 4 --out
build/signoff/eco5_timing`` (a copy of ``signoff/cfs_top.toml`` whose ``odb``
and ``gds`` name ``build/flow/cfs_top_eco/results``): SIGNOFF FAIL, since
nothing fails any longer under the pending row ``cfs_top:clocks``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Fourth ECO
     - Fifth ECO
   * - Setup, func, SS
     - -12.4 ps, 4 endpoints
     - -18.2 ps, 5 of 5,561 endpoints, -42.7 ps in all
       (``u_request.rq_steps[80]`` to ``u_slice2/rq_steps[16]``; also
       ``rq_valid``, ``rq_steps[11]`` and ``[30]`` of slice 2, and
       ``u_slice0/ga_data[212]`` at -1.1 ps)
   * - Output setup, func, SS
     - +23.3 ps
     - +5.4 ps
   * - Hold SS / TT / FF, both modes
     - +12.9 / +16.2 / +7.0 ps
     - +15.8 / +16.4 / +8.5 ps
   * - Port skew, clk
     - 47.60 ps at FF (fails)
     - 34.2 ps at SS (``u_gather.out_valid``, early), 28.8 ps at FF
       (``gather_data[11]`` of slice 3's branch): passes
   * - Slew, SS
     - 5 pins, 356.0 ps
     - 2 pins, 330.3 ps at ``wire27885/A`` and 326.7 ps at
       ``wire27741/A``

Why setup got worse
-------------------

The path ``u_request.rq_steps[80]`` to ``u_slice2/rq_steps[16]`` was not
changed by this ECO (same cells on its eleven channel feeds), and timed
+34.6 ps on the fourth ECO's routes. The full route made its last three
nets, near slice 2's request pins, longer: 7.4, 9.9 and 9.8 fF became 13.1,
13.4 and 13.6 fF, and the path's data arrival grew by 48 ps (probe on the
fifth ECO's database with the fourth's parasitics, and sign-off's report).
A full route is clean, but it moves the long channel nets that decide the
last picoseconds.

Databases: ``build/flow/cfs_top_eco5_keep`` (routed, finished, GDS). The
sixth ECO started from it (runs/top-eco-6.rst) and was stopped; this top was
then adopted as the top of record after its whole sign-off run
(runs/top-signoff-3.rst: SIGNOFF OPEN, 26 checks pass, DRC, LVS and routing
among them).

Bad input of the clock trim
---------------------------

``ECO_CLOCK_TRIM=clkbuf_0_clk`` (a tree buffer with two loads, not a
delay buffer) on the same input stopped the ECO right after reading it:
``[ERROR FLW-0945] ECO_CLOCK_TRIM: clkbuf_0_clk is not a delay buffer with
one load``. The early launch step's own stops (FLW-0947, 0948, 0953) have
not been seen to fail yet.
