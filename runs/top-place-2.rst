Top placed on the routed partitions' views
==========================================

The top was placed again (``make -f flow/Makefile.top place-top``, 8 threads)
on the views of the routed slice and of the encoder after its ECO, the views of
run top-route-1. Its own placed timing is read by
``make -f flow/Makefile.top place-timing-top`` at SS with ideal clocks, where
OpenSTA takes each view's clock tree path back out.

Two RTL changes came from run top-route-1. ``req_ready`` now looks only at the
room left after an accepted point. A setup entry is sent only between lines,
where ready is low whatever the room, so the event buffer state
(``u_buffers``) and the issue control's release flag no longer reach the ready
register. The entry registers that broadcast requests to the slices load on
``send`` on the free clock instead of behind a clock gate at the root of the
tree. The bench gives the same figures (1,024 and 1,022 points, 12 cycles of
latency, 32 of line setup).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Placement
     - WNS / TNS (ps)
     - Worst path
   * - top-route-1, same views
     - -244.4 / -622
     - ``u_buffers.state`` through the line state to ``req_ready``
   * - This run, whole design
     - -6.3 / -14.5
     - ``u_request.rq_steps[89]`` to ``u_slice2/rq_steps[25]``, 800 um
   * - This run, the top's own paths
     - 0.3
     - ``out_data[499]``

The top's own placed slack is inside the -47 ps goal on views of the routed
partitions. The request corner held 183 registers during global placement, and
the eight reset synchronizer registers were held beside the east region.

The flow's own placed report (``3_placed_timing.rpt``) shows -67.9 ps at the
same endpoint at the fast corner. There, setup repair had taken out the buffers
of one 800 um net to a slice pin, which left 2.2 ns of slew on it. The views
give the slice pins no slew limit, so nothing repaired that net again, and at
global route such nets cost up to 264 ps (run top-route-2). The top's
constraints now hold every pin to 320 ps.
