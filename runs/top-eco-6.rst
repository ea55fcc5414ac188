Sixth ECO of the fifth top: early launch, stopped in its detailed route
======================================================================

Run on 2026-12-26 at commit "Top ECO: full signal route (ECO_FULL_ROUTE),
clock trim ..." with ``flow/common/early_launch.tcl`` as committed there.
Input: the fifth ECO's routed top (runs/top-eco-5.rst) and the parasitics of
the sign-off timing run on it (``build/signoff/eco5_timing``).

Command::

    make -f flow/Makefile.top eco-top \
        ECO_IN_ODB=build/flow/cfs_top_eco5_keep/5_route.odb \
        ECO_IN_SDC=build/flow/cfs_top_eco5_keep/5_route.sdc \
        ECO_SIGNOFF_RUN=build/signoff/eco5_timing \
        ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_MARGIN=10 \
        ECO_REPAIR_DESIGN=0 ECO_PARTITION_BALANCE=0 ECO_PORT_FEED=0 \
        ECO_EARLY_LAUNCH=10 ECO_FULL_ROUTE=0 ECO_ADOPT=0 TOP_CORES=10

A first start with the partition balance and the port feeds on was stopped
after three minutes: on this input the partition clock balance read the port
registers' mean 19 ps earlier than on the fourth ECO's (968.3 against 987.3
ps) and took a delay buffer out above slices 1 and 3 (hold estimate +9.1 to
+5.9 ps), although sign-off had passed port skew and hold on it; and
``port_feed.tcl`` stopped with ``invalid command name "NULL"`` (cause not
traced; it had added nothing in the rounds before). Both were left out here.
The slew repair was left out since its new nets are estimated without wire
parasitics (runs/top-eco-5.rst).

Early launch
------------

The five setup misses of the fifth ECO start at ``u_request`` registers
whose clock leaves hang under ``clock_split`` buffers (about 40 ps at SS,
18 ps at FF), while their own data inputs have 138 to 265 ps of setup
slack. The request entry registers are loaded from the request register
only (``entry_steps <= request``, ``rtl/top/cfs_top_request.v``), so they
are not on port paths and sign-off's port skew bar does not hold them.
``early_launch.tcl`` moved three clock pins one level up:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 14 14 12

   * - Register
     - Slack before
     - Gain slow / fast
     - D slack
     - Hold of its paths
     - Moved
   * - ``u_request.rq_steps[80]``
     - -18.2 ps
     - 40.0 / 18.5 ps
     - 264.5 ps
     - 32.6 ps
     - yes
   * - ``u_request.rq_valid``
     - -12.4 ps
     - 37.2 / 17.3 ps
     - 248.1 ps
     - 34.5 ps
     - yes
   * - ``u_request.rq_steps[75]``
     - -8.4 ps
     - 40.7 / 18.9 ps
     - 177.2 ps
     - 31.8 ps
     - yes
   * - ``u_request.rq_steps[94]``
     - -2.6 ps
     - 37.2 / 17.3 ps
     - 138.6 ps
     - 12.8 ps
     - no (hold)

Estimate after the moves: setup -2.6 ps (-3.7 ps in all), hold +9.1 ps.
Setup repair then resized 13 cells (8 up, 5 threshold swaps): +10.5 ps, no
hold miss. ``slew_drivers.tcl`` upsized the two wire buffers of sign-off's
slew report from BUFx2 to BUFx4 (326.7 to 236.1 ps and 330.3 to 255.0 ps).
101 cells within 0.5 um of a changed cell; 195 nets to route again.

Detailed route, stopped
-----------------------

The first pass swept the whole die in 14.6 minutes and counted 3,181
violations for 195 nets routed again; then 174, 148, and 139 for ten
iterations, all of them metal spacing on M1 (51) and M2 (88). It was stopped
by hand after 40 minutes, to leave the machine to the whole sign-off run of
the fifth ECO's top (runs/top-signoff-3.rst). The same signature (M1 about
54, M2 about 86) stopped the fourth ECO's routing repairs, and the fifth
ECO's full route met 111 of them at its fifth iteration and cleared them by
its seventeenth, with every signal net free to move. So they appear when a
routed top is read back and routed again in part, even from a route that
ended with none; they are not the fill (runs/top-eco-4.rst). Their cause is
not traced (review row S28).

Its placed database before routing is kept as
``build/flow/cfs_top_eco/results/5_4_eco_placed.odb``. Not adopted.
