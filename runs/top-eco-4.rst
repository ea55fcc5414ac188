Fourth ECO of the fifth top, with the cell bars set
===================================================

Run on 2026-12-26 at commit "ECO: ECO_HOLD_SETUP_MARGIN, the setup slack that
hold repair may not take". Input: the routed top of run top-eco-2 (the top
of record, ``build/flow/cfs_top/results/5_route.odb``) and the parasitics of
its sign-off run on the partitions' views with derates (runs/top-eco-3.rst).

Command::

    make -f flow/Makefile.top eco-top ECO_SIGNOFF_DIR=build/signoff \
        ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_MARGIN=15 \
        ECO_REPAIR_DESIGN=1 TOP_CORES=10

The margins come from the earlier rounds, not from a sweep: the second ECO
lost 11.6 ps of its setup estimate to its detailed route (+5.1 ps estimated,
-6.5 ps signed off) and 3.1 ps of hold (+10.0 to +6.9 ps at FF); in the check
before this round (runs/top-eco-3.rst) hold repair to a 15 ps margin took the
setup estimate from +15.2 to +0.7 ps with 137 buffers, while hold was already
met at +6.9 ps. So setup is repaired to 20 ps, hold to 8 ps, and hold repair
may not take setup below 15 ps (new ``ECO_HOLD_SETUP_MARGIN``).

ECO steps (its own estimates, SS setup and worst hold)
------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Setup WNS / TNS
     - Hold WNS
   * - Before
     - -36.2 ps / -732.4 ps
     - +6.9 ps
   * - Partition clock balance: one buffer ahead of ``u_encoder/clk``
       (its registers from -29.8 to +13.4 ps of the port registers' mean,
       987.1 ps); slices -9.9 to +12.2 ps, unchanged
     - -36.2 / -708.3 ps
     - +4.1 ps
   * - Clock sink buffers 0, port feeds 0, slew repair 68 buffers on 43 nets
     - -36.2 / -708.3 ps
     - +4.1 ps
   * - Setup repair (284 cells resized: 123 up, 160 threshold swaps), hold
       repair (6 buffers)
     - +20.0 / 0.0 ps
     - +8.1 ps

3,220 nets were routed again (1,556 of them the nets of 1,685 cells within
0.5 um of a changed cell). Detailed routing went 15,638, 309, 223, 120 ...
37 (25 iterations) ... 1, and ended after 64 iterations and 58 minutes at 10
threads (36.7 GB at its peak) with one marker: a short on M4 between
``chan_feed_2661_net`` and ``chan_feed_2910_net`` at (349.80, 9.65) um, in
the south edge channel where the second ECO left 11 markers (x = 348 to 389
um) and the third ECO one M3 short (344.3, 10.3 um).

Routing repair
--------------

1. ``route_fix.tcl`` with a 1 um margin (the default) took the 75 nets near
   the marker, many of them long channel feeds, and routed them again: 1,218
   violations after the first pass, 138 for 15 iterations, and 33 after 64
   iterations (about 60 minutes). The 33 markers lie far from the first one,
   at (438.9, 219-221), (255.8-257.6, 219.7-221.1), (334.7, 148.3) and
   (447.4, 219.1-220.0) um, along the paths of the long nets routed again.
   Not used.
2. With a margin of 0 it took only the two shorted nets; the detailed route
   still read 162 violations after its first pass and 138 for eight
   iterations, and was stopped after 30 minutes to leave time for the top's
   whole sign-off run (runs/top-signoff-2.rst).
3. After that run, the same repair with ``remove_fillers`` ahead of its
   detailed route (as in ``eco.tcl``) counted exactly the same violations
   at each step of its first pass (2, 59, 83, 94, 106, 108, 142, 147, 155
   and 161), so the finish's fill is not what the router meets. It was
   stopped after 15 minutes and the change was not kept.

A database read back starts its detailed route with 130 to 160 violations
that the ECO's own session did not report, with 75 nets routed again or with
two (the second ECO's repair also started at 129, and ended at 0). The first
repair's 33 markers lie at y = 219 to 221 um and at (334.7, 148.3) um, not
near the short. Their cause has not been traced, and the sign-off command's
routing check has not been run on the fourth ECO's top.

So this ECO's routed top has one short and is not adopted; the top of record
stays the second ECO's. Its finished database and GDS are kept in
``build/flow/cfs_top_eco/results`` and its timing was judged on its own
(below).

Timing of the fourth ECO's top on its own
-----------------------------------------

Its routed database with the one short was finished and streamed in its own
folder (``do-finish``, ``do-gds`` of the ECO's flow, without taking the top's
place), and ``signoff run`` judged the timing group on it, from a copy of
``signoff/cfs_top.toml`` whose ``odb`` and ``gds`` name that folder
(``--only timing --out build/signoff/eco4_timing``, 4 cores, 3 minutes).
SIGNOFF PARTIAL: parasitics, corners, constrained, exceptions and sdc pass.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Top of record (top-eco-2, corrected views)
     - Fourth ECO
   * - Setup, func, SS
     - -36.2 ps, 52 endpoints
     - -12.4 ps, 4 of 5,561 endpoints, -19.8 ps in all
       (``u_request.rq_steps[74]`` through eleven channel feeds to
       ``u_slice2/rq_steps[10]``, whose setup arc is 254.8 ps)
   * - Output setup, func, SS
     - -10.3 ps, 3 endpoints
     - +23.3 ps (met)
   * - Hold SS / TT / FF, both modes
     - +12.6 / +16.4 / +6.9 ps
     - +12.9 / +16.2 / +7.0 ps (met)
   * - Port skew, clk
     - 47.32 ps at FF against 47.15 ps, one register
     - 47.60 ps at FF, the same register
       (``u_gather.slice_part[3].gather_data[11]``); 44.1 ps at SS
   * - Slew
     - 5 pins over at SS, 352.6 ps
     - 5 pins over at SS, 356.0 ps at ``wire28121/A``: the slew repair's
       estimate of these middle-channel nets stays under the limit, the
       routed nets do not

The ECO's own estimate was +20.0 ps; sign-off read -12.4 ps, so 32 ps of the
estimate went in routing (the second ECO lost 11.6 ps). The path left is the
long request route from the east region to slice 2, the one the second ECO
also missed on. The next round starts from this database once its short is
mended.

Slew misses
-----------

The five pins over the limit are wire buffers at x = 335 um; four of their
nets are driven by BUFx2 wire buffers at x = 268 to 270 um, about 140 um
away (``wire1``, ``wire8``, ``wire27``, ``wire34``), and one by a BUFx6f.
The ECO's slew repair estimates a net that it has changed from placement,
and saw these under its margin. The new step ``flow/common/slew_drivers.tcl``
(``ECO_SLEW_REPORT``, on by default for the top) reads sign-off's slow-corner
slew report and steps each such net's driver up its drive strengths, at the
same threshold voltage, until the pin is under ``ECO_SLEW_TARGET`` (256 ps).
A probe on this top with the parasitics above::

    wire27781/A, driver wire34 from BUFx2_ASAP7_75t_R to BUFx5_ASAP7_75t_R, slew 346.4 to 254.4 ps
    wire27849/A, driver wire27 from BUFx2_ASAP7_75t_R to BUFx4f_ASAP7_75t_R, slew 329.4 to 255.0 ps
    wire28041/A, driver wire8 from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R, slew 321.3 to 249.6 ps
    wire28077/A, driver wire28078 from BUFx6f_ASAP7_75t_R to BUFx24_ASAP7_75t_R, slew 320.4 to 284.8 ps
    wire28121/A, driver wire1 from BUFx2_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, slew 356.0 to 251.7 ps

The worst setup path did not move. A report with a line that the step cannot
read stops it (FLW-956, seen in the same probe). The step has not yet run
inside an ECO.
