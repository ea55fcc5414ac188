Slice ECO on slice-queue-1, routed by the flow's detailed route
===============================================================

The routed slice-queue-1 (runs/slice-queue-1.rst) repaired on the parasitics
of its whole sign-off run and routed again from a new global route:
``make -f flow/Makefile.partitions eco-grt-slice PARTITION_CORES=10`` at the
commit "Slice ECO routed by the flow's own detailed route ...", in
``build/flow/cfs_slice_eco``. Settings: ``SLICE_GRT_ECO_SETTINGS`` of
``flow/Makefile.partitions`` (constraints read again, hold buffer removal to a
setup goal of 10 ps, setup repair with sizing, pin swaps and cloning only,
hold repair to 8 ps, every wire taken off; the first run also moved leaf
clock buffers over 40 um from their registers to them, see below).

Why routed this way: each earlier slice ECO routed on the routed wires
stopped (DRT-1231 at pins of untouched flops) or stalled at about 1,080
violations with the clock nets keeping their wires (runs/slice-eco-1.rst),
while the flow's own detailed routes of the slice from a global route ended
with none. ``ECO_FULL_ROUTE=2`` (``eco.tcl``) takes the wires off every signal
and clock net, routes globally with the clock nets on M4 to M6 and writes a
global route stage's database, and the flow's ``5_2_route``, fill, finish and
GDS steps follow in the ECO's folder.

Repair on sign-off's parasitics
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result (slow and fast corners, sign-off's SPEF)
   * - Before, constraints read again
     - setup -51.5 ps (bank 4's SRAM ``wd_in[1]``), TNS -488.6 ps; hold
       -0.3 ps (a slot store's SI)
   * - Clock buffers moved (``clock_fix.tcl``), first run only
     - 24 leaf buffers of the window registers' gated trees, 40 to 65 um
       from their registers' centre, moved to it (the clock slew of 63.6 ps
       at TT was at ``fill.group[0].engine.window[62]``)
   * - Hold buffers taken out (``hold_unbuffer.tcl``)
     - 258 endpoints under the 10 ps goal; 26 hold buffers out, none put
       back: bank 4's SRAM ``wd_in[1]`` from -51.5 ps, ``wd_in[22]`` from
       -25.8 ps, ``wd_in[24]`` from -14.2 ps, ``ce_in`` from -6.6 ps, and one
       buffer each at 15 input pin registers (``rq_steps_pin``,
       ``rq_setup_pin``, ``wl_data_pin``, ``wl_addr_pin``), each keeping 10 ps
       of hold or more at its loads; setup -15.0 ps (``rq_free``), TNS
       -339.8 ps
   * - Setup repair
     - 82 cells resized (67 to a faster flavour), 50 pin swaps, 3 clones:
       +10.1 ps
   * - Hold repair
     - 6 hold buffers: setup +2.8 ps (``wake``), hold +8.3 ps
   * - Global route (every net)
     - no overflow, 865,477 um

The first two tries of the session stopped in the setup repair: with the
buffering moves on, RSZ-0074 at a net that the repair had made itself; with
no incremental route open and placement estimates under sign-off's
parasitics, EST-0104. The repair now runs without buffering moves, inside the
incremental route, and a stop of it is reported.

The removal step reads an optimistic setup gain where a removed buffer's
output net had wire, since the merged net carries no extracted parasitics in
the session (bank 4's ``wd_in[1]`` read +58.3 ps after the last of its
buffers went); the new route and sign-off's extraction settle it.

The session's timing on the new global route's parasitics read setup -948.5
ps and hold -61.6 ps at window registers of group 3; a placement estimate of
the same database gave +550.4 ps on that path and -62.5 ps worst setup. The
global route's figure was set aside at the time as a mix of parasitics; the
detailed route and sign-off showed it right (below).

Detailed route and sign-off of the first run
--------------------------------------------

The flow's detailed route at 10 threads: 40,857 violations after the first
pass, then 6,962, 5,221, 189, 12 and 0, in 84 minutes at 34.1 GB; fill,
finish and GDS followed. Sign-off (``signoff run signoff/cfs_slice.toml -j 4
--record``, run beside the top's detailed route) was stopped after 17 of its
checks, once the slack check had read the result below; its routing check had
ended with an error, its router killed (-9) for memory beside the top's
route. No verdict was recorded.

- setup -428.2 ps at SS (-414.2 ps at FF), 176 endpoints, from bank 4's SRAM
  ``rd_out[16]`` to ``fill.group[3].engine.window[400]``: 1,041 ps of wire
  on a net of 83 fF; hold -7.3 ps at FF at one window register's SI
- slew up to 436.6 ps at SS at 4 pins (limit 320 ps)
- size, placement, structure, grid, design, crossings, lvs, rtl, macros,
  equiv, parasitics, corners, bench, power and coverage passed

Against slice-queue-1's route, 7 nets grew by over 100 um: five of bank 4's
``read_data`` nets by 272 to 415 um (``read_data[16]`` from 313 to 606 um).
Bank 4's read pins face a 16 um channel (x = 67.2 to 83.2 um) between it and
bank 6, and the clock recentre had moved 24 leaf buffers (BUFx12) to x = 73
to 77 um, y = 131 to 168 um, into that channel, where the window registers'
centre lay. The recentre is therefore left out of the settings, and the ECO
ran again from slice-queue-1 (the first run's folder is kept as
``build/flow/cfs_slice_eco2a``).

Second run, without the clock recentre
--------------------------------------

``make -f flow/Makefile.partitions eco-grt-slice PARTITION_CORES=8
ECO_SIGNOFF_DIR=/var/cache/rosinweed/eco_in_q1`` from slice-queue-1's routed
database and the parasitics of its sign-off run (kept aside, since the first
run's sign-off had begun to write over them), at the commit "Top top-queue-1
routed ...". The repair read as in the first run line for line (26 hold
buffers out, setup +2.8 ps, hold +8.3 ps, no clock buffer moved). Global
route: no overflow, 875,882 um.

Detailed route at 8 threads: 41,909 violations after the first pass, then
6,961, 5,260, 240, 10, 2, 2 and 0, in 107 minutes at 33.4 GB; fill, finish and
GDS followed.

.. image:: ../doc/images/slice_eco2.png
   :width: 360
   :alt: The second ECO run's routed slice, M2 to M7

The second run's routed slice (M2 to M7 shown, ``scripts/layout_image.py`` on
its GDS).

Whole sign-off run (``signoff run signoff/cfs_slice.toml -j 14 --record``, 14
minutes, with the results copied into ``build/flow/cfs_slice/results``):
``SIGNOFF FAIL cfs_slice (not signed off): 24 passed; failed: electrical;
open: slack, clocks``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - slice-queue-1
     - this ECO, second run
   * - setup (SS)
     - -51.5 ps, 80 endpoints, 475.7 ps in all
     - -210.7 ps, 499 endpoints, 31.61 ns in all
       (``fill.group[2].engine.view[63]`` to a decoder's ``block_bits``:
       the register drives 46.75 fF at 531 ps of slew); TT -3.0 ps at
       ``wake``
   * - hold
     - -0.06 ps at FF, 1 endpoint
     - -97.5 ps SS, -111.4 ps TT, -115.4 ps FF, 20 to 26 window registers'
       SI pins (``window[414]`` to ``window[423]``), both modes
   * - electrical
     - pass
     - slew up to 731.3 ps at SS (33 pins), capacitance 46.75 fF against
       46.08 fF at ``view[63]``
   * - clocks
     - clock slew 63.6 ps at 14 pins
     - clock slew 72.2 ps at 48 pins; port skew 77.9 ps at SS
       (``fill.group[1].engine.window[262]``, 3 of 368)
   * - the other checks
     - pass
     - pass (routing, drc, lvs, ir, power, gatesim, mutants among them)

Against slice-queue-1's route, 21 nets grew by over 100 um and 56 by over 50
um: bank 4's ``read_data[17]`` from 127 to 402 um and four more of its read
nets, nets of the decoders' inputs, and leaf clock nets of the window
registers' gated trees (``clknet_3_5__leaf__072940_`` from 120 to 282 um). The
new global route, made from the ECO's placement without the stage's own
repairs, routes the crowded window and bank channels worse than the flow's
global route did, and no repair followed it: the flow's global route stage
repairs slew, capacitance and timing on its own parasitics before the
detailed route, and this ECO does not.

What should have stopped it: the ECO session's timing on the new global
route read setup -269.5 ps and hold -141.8 ps (the first run: -948.5 and
-61.6 ps), close to what sign-off then found (-210.7 and -115.4 ps). Those
figures were set aside above as mixed parasitics; they were the global
route's judgement, and the detailed route should not have started on them.

Outcome: neither ECO run is kept. slice-queue-1 stays the slice of record;
its results, its sign-off folder and its row of ``runs/signoff.csv`` were
put back. The second run is kept in ``build/flow/cfs_slice_eco`` and its
sign-off in ``build/signoff/cfs_slice_eco2b``. What this run settled: the
hold buffer removal itself (26 buffers, setup -51.5 to -15.0 ps on sign-off's
parasitics) is sound; routing every net again from a global route without
the stage's repairs is not. Next: the same removal and sizing routed on the
routed wires with few changes, or a global route followed by the flow's
global route stage repairs, judged at the global route before any detailed
route.
