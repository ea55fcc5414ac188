Whole sign-off run on the first routed top
==========================================

``signoff run signoff/cfs_top.toml --record`` was run on the routed top of run
top-route-1 three times. Every check that reads the RTL, the netlist, the
database and the parasitics finished. None of the three runs reached its
verdict, so ``runs/signoff.csv`` holds no top row.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Attempt
     - End
   * - ``-j 6``
     - the sign-off process was killed by the kernel's out-of-memory handler
       at 36.3 GiB, after 54 of the 801 DRC windows
   * - ``-j 6`` again
     - stopped by hand during the IR check, to start again with more cores
   * - ``-j 14``
     - killed by the out-of-memory handler at 35.7 GiB, after 121 DRC
       windows, together with a global-route run of the next top that held
       4.1 GiB

The machine has 47 GiB. The sign-off process held 13 GiB before its timing
checks, 20 to 23 GiB during the grid and IR checks and 35.7 GiB in the DRC
step.
Its DRC of the top, whose GDS holds the four slices and the encoder (359 MB),
cannot finish here. ``signoff/pending`` lists that under ``cfs_top:drc`` and
``cfs_top:lvs`` with a reason that starts with "tool:".

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - lock, equiv, design, crossings, bench, coverage, gatesim, parasitics,
       corners, placement, constrained, exceptions, sdc, power, grid,
       mutants, macros
     - pass
   * - size, rtl
     - pass (the run asked only that their pending rows be removed)
   * - structure
     - ``req_data[143:135]`` unread and not listed under ``[[allow]]``
   * - slack
     - setup -295.2 ps at SS at ``u_request.entry_gate`` (enable from
       ``u_buffers.state``), hold -54.4 ps at SS from ``req_data[134]`` to
       ``req_ready``, hold -37.2 ps at FF at the encoder's sample pins
       (399 endpoints), pulse width -150 ps at ``u_reset.core_sync``
   * - clocks
     - port skew 180.4 ps against 47.2 ps (``u_request.accepted``), clock
       slew 432 ps at the reset synchronizers (180 of 2,371 clock pins over
       60 ps at TT)
   * - electrical
     - slew 441 ps against 320 ps at 67 pins, 98.4 fF against 92.2 fF at one
       pin
   * - ir
     - 3.90% VDD and 4.93% VSS against 2.25% (first attempt)
   * - routing, drc, lvs, levels, goals, faults
     - not reached

Clock arrivals
--------------

The timing step's sink latencies at SS show where the port skew came from.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock arrival (ns)
   * - entry registers, behind ``entry_gate``
     - 135
     - 0.811 to 0.844
   * - gather registers, behind eight gates
     - 1,792
     - 0.830 to 0.984, each gate within 10 ps
   * - request register, behind ``request_gate``
     - 135
     - 0.884 to 0.889
   * - other registers, on the free tree
     - 172
     - 0.990 to 1.081
   * - reset synchronizers
     - 2
     - 1.19

The tree builder balanced the gated branches against the free tree to within
190 ps only, and the free tree's request corner ends latest. The synchronizers
sat at the reset pins on the south edge, 200 um from any other register, on a
long leaf wire.

DRC markers in the windows that finished
----------------------------------------

Of the rules that the sign-off command does not count as the kit's own
(V6.S.1-2-3, GCUT.AUX.1, M2.A.1 and V1.M2.EN.2), V6.S.1-2-3 gave 33,788
markers in 119 of the 121 windows. They are the top grid's via stacks from the
rails to M7, whose V6 cuts pdngen placed 34 nm apart where the deck wants
45 nm. GCUT.AUX.1 (170) sits where two cells abut, among them DECAPx10 fill
cells and NOR2x1 beside OA21x2. M2.A.1 (4) and V1.M2.EN.2 (4) are single
places that were not examined further.

Fixes taken into run top-place-2
--------------------------------

- Entry registers on load enables and ``req_ready`` independent of the event
  buffer state (RTL).
- The clock gates' branches lined up with the free tree after it is built
  (``flow/cfs_top/gate_balance.tcl``).
- The reset synchronizers held beside the east region during global
  placement.
- Repair of slew and capacitance with 20% margin.
- Cut pitches on the rail-to-M7 and M7-to-M8 connections, M8 straps every
  10.8 um, and the bump feed points spread along each pad.
- ``req_data[143:135]`` under ``[[allow]]``.

Not examined: GCUT.AUX.1, M2.A.1 and V1.M2.EN.2 outside the windows that
finished, and every window that the runs did not reach.
