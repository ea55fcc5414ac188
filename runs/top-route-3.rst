Top to GDS with cut rows and channel-fed partition clocks
=========================================================

The top was built again from synthesis to GDS on the same partition views as
run top-route-2 (``make -f flow/Makefile.top place-top`` with 4 threads, the
tree with 4, ``finish-top`` with 8), with three changes made from that run's
report and database:

- ``keepout.tcl`` runs after the rows are cut (``POST_TAPCELL_TCL``). Run
  top-route-2 had held the reset synchronizers at mid-height before the cut,
  and rows that hold a placed cell are not cut (ODB-0386): eight rows ran
  through the encoder and the slices, and their rails shorted to the
  partitions' M2 obstructions. This run's tapcell step left no row uncut.
- ``partition_clock_feed.tcl`` feeds each partition clock pin whose feed
  crosses another partition through the channels, one BUFx12 every 45 um,
  and lines each partition's registers (pin arrival plus the slow view's
  insertion delay) up with the mean of the top's free port registers.
- ``trunk_registers.tcl`` moves a register that the tree builder left on a
  trunk net to the nearest leaf net of the same gate or clock port.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - every row cut at the partitions' halos (no ODB-0386)
   * - Clock tree
     - one register (``u_request.freed[3]``) moved off a trunk; 10 buffers
       ahead of the clock gates; the encoder's clk fed 448 um through the
       channels by 10 buffers, its tap moved six levels up the tree to the
       root net; its ring_clk fed 214 um by 5 buffers; 4, 3, 4 and 3 buffers
       ahead of the slices' clk pins. Placement parasitics, slow corner:
       every partition's registers within +5.1 to +7.5 ps of the top's
       free port registers (1,116 ps). 1,815 hold buffers. 2.6 minutes.
   * - Global route
     - no overflow, 884,982 um, 124 hold buffers, 14.6 minutes
   * - Detailed route
     - 3,658, 478, 263, 13 and 6 violations, then 0 after 29 iterations;
       61 minutes, 32.0 GB peak (8 threads, beside the slice's clock tree
       and global route)

The flow's own setup figure (-148.6 ps at ``u_encoder/scan_in[6]``) is on a
scan path: the flow leaves ``scan_en`` free, so it times shift paths at the
functional period, which sign-off does not.

Sign-off
--------

``signoff run signoff/cfs_top.toml -j 8 --only`` every check but ``drc``,
``lvs`` and ``record`` (38 minutes, beside the slice's finishing steps). The
verdict was SIGNOFF FAIL: every failure was a pending row that no longer
fails (``routing``, ``ir``) or stands open (``slack``, ``clocks``,
``electrical``, ``levels``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - top-route-2
     - This run
   * - Routing
     - 1 router marker, 6 rail shorts at the middle channel's edges
     - pass: no marker, no short
   * - Static IR drop
     - 28.7% VDD, 27.5% VSS in the middle channel; 2.03% elsewhere
     - pass: 2.03% (14.2 mV), limit 2.25%
   * - Setup, func, SS
     - -27.6 ps, 3 endpoints (scan links into slice 0)
     - -79.6 ps, 177 endpoints, TNS -4.15 ns: slice 2's ``ga_data`` to
       the gather registers in the east region
   * - Hold
     - met at SS; -63.7 ps at TT, -113.5 ps at FF (encoder's sample pins)
     - -72.4 ps at SS and -67.6 ps at TT (encoder's sample pins), -94.4 ps
       at FF (ring station ``out_data``, ring_clk)
   * - Port skew at SS
     - 90.7 ps, 2 of 1,044 over
     - 96.2 ps, 2 of 1,043 over (``u_gather.slice_part[3].gather_data[8]``
       late)
   * - Clock slew at TT
     - 313.6 ps, 112 pins over
     - 220.3 ps at ``u_registers.top_station.mirror[19]``, 127 pins over
   * - Pulse width
     - -7.1 ps at ``scratch[6]``
     - met
   * - Slew
     - 29 pins, worst 574 ps on the encoder's clock net
     - 27 pins, worst 973 ps at ``u_slice2/rq_steps[30]``; the encoder's
       clock feed is clean
   * - Structure, size, rtl, equiv, bench, coverage, gatesim, mutants,
       grid, macros, power, placement, corners, parasitics, sdc,
       constrained, exceptions, crossings
     - pass
     - pass
   * - Power, typical corner, workload
     -
     - 209.4 mW, of which 203.9 mW in the partitions' own runs
   * - DRC, LVS
     - not run (the command's DRC step is killed for memory)
     - not run; the own stand-in passes on 120 windows (runs/top-drc-1.rst)

What the figures say:

- The row cut (S17) took the rail shorts and the middle channel's drop away.
- The channel feed (S18) took the encoder's clock net off the slew list.
  Lining every partition's registers up with the top's free port registers
  did not settle hold at the encoder's sample pins: with a zero minimum input
  budget, the 5% derates on a 1.1 ns tree leave about 70 ps that only hold
  buffers on those inputs can give, and no hold repair has run on the routed
  top with its extracted wires.
- The new setup and slew misses are both on nets between the east region and
  slice 2, which route round slice 3 (S20). Placement and the tree estimate
  the straight line, so the routed nets are longer than what was repaired.
- The ECO stage ``make -f flow/Makefile.top eco-top`` (slew, setup and hold
  repair from this run's parasitics, then routing of the changes) is written
  for these and has not been run.
