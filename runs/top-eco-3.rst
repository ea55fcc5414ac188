Third ECO of the fifth top, on the corrected views
==================================================

The second ECO (runs/top-eco-2.rst) left setup -6.5 ps at slice 2's request
inputs and -10.3 ps at ``out_data[161]``, port skew 0.17 ps over at one
register and slew over at five middle-channel wire-buffer pins. Flat timing
read the slices' request inputs 40 ps worse than the top's sign-off; most of
that came from the partitions' views, whose setup and hold arcs carried no
derates (runs/view-derate-1.rst, review row S26). Both partitions' views were
written again with the derates put in (slice from slice-route-5, encoder from
encoder-eco-2; the LEFs are unchanged), and this ECO is judged on them.

Slice ECO tries
---------------

The slice's ECO (``make -f flow/Makefile.partitions eco-slice
ECO_HOLD_MARGIN=10``, 10 threads) was tried first and did not run to its end
(review row S27):

1. Setup repair stopped with RSZ-0074 ("found route to 1 pins, expected 44",
   the net of placement buffer ``place29753``) at its 44th iteration, with
   the routed database's guides kept, and again with every guide taken off.
2. Without the incremental global route, OpenROAD crashed (signal 11 in
   ``GlobalRouter::getPinGridPositions``, called from the buffer removal
   move).
3. With ``-skip_buffer_removal`` setup repair ran through: WNS -21.8 to +4.8
   ps on the ECO's own estimate by 136 resized cells (123 threshold swaps), and
   hold repair left -3.6 ps at ``rq_group_pin[0]`` (RSZ-0064, 12 buffers that
   changed nothing on the misses). Detailed routing then stopped after 45
   minutes (40 GB) with DRT-1231, no access point on the SI pin of an
   untouched flop, ``fill.offsets.read_data[79]``.

Each stop is now handled in the flow: the slice's ECO skips buffer removal,
every ECO routes again the nets of cells within 0.5 um of a changed cell
(``ECO_NEIGHBOR_UM``) and keeps its database before detailed routing, and the
slice's input pin registers get hold buffers that fit their setup window
(``flow/common/hold_window.tcl``; a probe on slice-route-5 took 20 pins from
-2.2 ps to +5.5 ps or more with setup at 19.6 ps or more). The slice's ECO was
not run again this session: with the top's ECO, its sign-off and the slice's
own detailed route at about 40 GB each, they cannot run side by side.

The ECO
-------

``make -f flow/Makefile.top eco-top ECO_SIGNOFF_DIR=build/signoff
ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=15 ECO_REPAIR_DESIGN=1 TOP_CORES=10``, on
the routed top of top-eco-2 and the parasitics of its sign-off run. The
setup margin is 15 ps since the second ECO's estimate (+5.1 ps) came out
15.4 ps worse once routed (-10.3 ps); the hold margin is 15 ps since flat
timing read ``req_valid`` to ``u_request.req_ready`` 10.9 ps worse than
sign-off (-4.0 against +6.9 ps).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (TNS)
     - Hold WNS
   * - Routed top, constraints read again, corrected views
     - -36.2 ps (-732.4 ps), ``u_slice2/rq_steps[3]``
     - +6.9 ps
   * - Partition clock balance: one buffer ahead of ``u_encoder/clk``
       (encoder -29.8 to +13.4 ps from the port registers' 987.1 ps), slices
       -9.9 to +12.2 ps
     - -36.2 ps (-708.3 ps)
     - +4.1 ps
   * - Slew repair (61 buffers on 43 nets)
     - -36.2 ps
     - +4.1 ps
   * - Setup repair (222 cells resized: 103 up, 118 threshold swaps), hold
       repair (122 buffers; RSZ-0064 at ``u_request.req_ready``)
     - +15.2 ps (0)
     - +11.7 ps

The cells within 0.5 um of a changed cell (2,332) added 2,425 nets, so 4,398
nets were routed again. Detailed routing: 17,967 violations after the first
iteration, 32 by the 33rd, 1 from the 54th to the 60th, after 52 minutes at 10
threads (36.9 GB at its peak): one M3 short between ``chan_feed_1991_net`` and
``chan_feed_2225_net`` at (344.3, 10.3) um, in the south channel where the
second ECO's markers were too. The script then stopped right after writing the
routed database, with 'invalid command name "ges"' (as the encoder's second
ECO stopped with "rite_sdc"); the database was complete, its SDC was copied by
hand as the script would have, and the routing repair was started on it
(``make -f flow/Makefile.top route-fix-top TOP_CORES=10``): 107 nets within
1 um of the marker, none without wires.

The routing repair did not converge: its detailed route went 1,169, 147,
141, 136 (14 iterations), 70, 53 and then 74 violations by its 39th iteration
(EOL, metal spacing, two shorts each on M2, M3 and M4, and end-of-line
keep-out markers on M2 to M4), after 65 minutes at 10 threads (38.1 GB at its
peak). The 107 nets near the one marker lie in the crowded south channel
among nets that keep their wires without guides, so the router could not move
the neighbours; the second ECO's repair of 173 nets there had converged. It was
stopped, and its database was not used.

The ECO's own routed database (one M3 short) was finished and streamed as it
stands (``make -f flow/Makefile.top finish-eco-top``, new: the repair's last
step on its own, 17 minutes), and ``flow/cfs_top/supply_connect.tcl`` found
no supply pin of the finished database on no net. The short stays in this
top and is listed in ``signoff/pending``.

Sign-off, stopped
-----------------

``signoff run signoff/cfs_top.toml -j 8 --record`` was started on this top
and stopped by hand after 11 minutes, once its timing checks had reported
(its DRC and routing checks had not ended, so it reached no verdict):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - lock, size, structure, equiv, design, crossings, bench, placement,
       gatesim, power, coverage, rtl, parasitics, corners, grid
     - pass
   * - slack
     - 29 of 30 items pass: hold met at every corner in both modes (worst
       +8.6 ps at FF, +19.8 ps at TT, +27.1 ps at SS), output setup met,
       shift setup met, the slices' request inputs met on the corrected
       views. Setup func SS -147.3 ps at 22 endpoints, all on the write
       link from the encoder to slice 3 (``u_encoder/wl_data[206]`` to
       ``u_slice3/wl_data[14]``)
   * - electrical
     - slew over at 44 pins at SS and 13 at TT, worst 542.6 ps at
       ``wire175/A``
   * - clocks, routing, drc, lvs, ir and the rest
     - not ended

The cause is in the ECO, not the views: its slew repair put HB1xp67 delay
cells in as wire buffers (``wire168``, 21.8 fF of load, 520 ps of slew, 214
ps of delay on the path above). ``eco.tcl`` loads the database with
``load_design``, which leaves the flow's cell bars (``DONT_USE_CELLS``,
``*xp*`` among them) unset, since each stage of the flow sets them itself;
so every ECO so far could use barred cells. The top now holds 185 HB4xp67
(hold buffers of the second and third ECOs) and 20 HB1xp67. ``eco.tcl`` now
sets the cell bars after loading.

This top is not adopted. Its routed database, the database before its
detailed route and the sign-off run's parasitics and timing reports are kept
in the build folder for the next ECO (``cfs_top_eco3_keep``,
``build/signoff/eco3``). The top of top-eco-2 was finished again from its
kept routed database and is the top of record.

The second ECO's top on the corrected views
-------------------------------------------

The top of top-eco-2 was finished again from its kept routed database
(``make -f flow/Makefile.top finish-eco-top``; its netlist is the same size
to the byte, 2,072,885), ``supply_connect.tcl`` found no supply pin on no
net, and ``signoff run signoff/cfs_top.toml -j 8 --only`` every check but
``drc`` and ``lvs`` judged it on the corrected views (36 minutes, the routing
check the longest). SIGNOFF PARTIAL: 22 checks pass; open are slack, clocks,
electrical and levels.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - top-eco-2 (views without derates)
     - This run (views with derates)
   * - Setup, func, SS
     - -6.5 ps, 4 endpoints
     - -36.2 ps, 52 endpoints (``u_request.rq_steps[67]`` to
       ``u_slice2/rq_steps[3]``), 718.4 ps in all
   * - Output setup, func, SS
     - -10.3 ps, 3 endpoints (``out_data[161]``)
     - the same
   * - Hold SS / TT / FF, both modes
     - +12.6 / +16.4 / +6.9 ps
     - the same; output hold +107.4 / +83.4 / +40.0 ps
   * - Port skew, clock slew
     - 47.32 ps against 47.15 ps at FF (one register); 32.6 ps
     - the same
   * - Slew
     - 5 pins over at SS, 352.6 ps at ``wire27997/A``
     - the same
   * - Routing, grid, macros, power, IR
     - pass; 209.4 mW; 1.96% VDD, 1.85% VSS
     - the same
   * - Levels
     - both partitions OPEN
     - the same

So on this top the derates in the views moved only the setup of paths into
the partitions (the slices' request inputs); the worst hold paths lie
elsewhere, and flat timing gives the partitions' inputs 37 ps or more of
hold at the fast corner. The third ECO, judged on the same views, had met setup at
these endpoints; the next ECO starts from its database with the cell bars set
(``build/signoff/eco3`` holds its sign-off parasitics), or from this top with
these parasitics.

Cell bars: a check before the next ECO
--------------------------------------

With the cell bars set, ``make -f flow/Makefile.top eco-top
ECO_SIGNOFF_DIR=build/signoff ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=15
ECO_REPAIR_DESIGN=1 TOP_CORES=10`` was run on the second ECO's top, with the
parasitics of the sign-off run above, up to the database before detailed
routing, and stopped there at the end of the session. Its estimate: setup
-36.2 ps before, +15.2 ps after setup repair (222 cells resized) and +0.7 ps
after hold repair (137 buffers), hold +14.7 ps; slew repair put 68 buffers on
43 nets; 4,517 nets to route again. Cells of the barred ``*xp*`` and ``*x1p*``
kinds (fill and decap aside) number 64 in the second ECO's routed database
and 64 in this one, so the repairs added none. Its detailed route has not
been run.
