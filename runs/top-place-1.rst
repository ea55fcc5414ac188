Top placed on the partitions' views
===================================

The top was placed on views of the routed encoder and of the slice after its
tree (``build/flow/cfs_top_cts``), to judge its own paths before the slice was
routed. The die is 887.8 x 443.9 um, with the east region from x = 560 um. A
view counts the partition's tree in its arcs, and OpenSTA takes the view's
clock tree path back out ("macro clock tree delay"), so with ideal clocks a
partition's registers are timed as if clocked with the top's own. The figures
are the flow's placed timing at SS after its setup repair
(``3_placed_timing.rpt``), which the top now runs as the partitions do.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Placement
     - WNS / TNS (ps)
     - Worst path
   * - First placement, no timing repair
     - -1,034.9
     - ``req_valid`` through ten gates to ``req_ready``
   * - With setup repair
     - -427.0 / -1,443
     - the same; then ``scan_out[5]`` -239.8 and the room counters -84.3
   * - Kept ready nets, ``rq_free`` registered, chains ending near ``scan_out``
     - -161.2 / -883
     - 370 ps of wire from the pin at the north-east corner to the ready
       register in the middle; room counters -155.9 from slice 2
   * - Pin-side registers held at the corner during global placement
     - -584.7
     - slice 2's ``setup_done`` to ``req_ready``, 800 um
   * - ... and ``setup_done`` registered
     - -166.4
     - ``request_taken`` through the credit and room logic, left in the
       middle, back to the corner
   * - ... and the request control's state held there too
     - -27.0 / -180
     - slices' ``rd_ready`` to the issue counters

Synthesis had merged the choice of ``req_ready`` with the credit and room logic,
so ``req_valid`` ran through ten gates. The candidate values and the accept
term are now kept nets (two gates from the pins), and the slices' ``rq_free``
and ``setup_done`` are registered before use (commit "Register the slices'
releases and setup reports at the top"). The bench still gives 1,024 and
1,022 points per 1,024 cycles, 11 cycles of latency and 32 of line setup.

Placement then kept the ready logic near the slices' buses and 300 to 800 um
from the request pins. A placement region around the corner made the global
placer diverge (GPL-0304, its fixed area counted over the whole core), and
moving 459 cells there after global placement took logic far from its other
loads (-1,484 ps). What served is to hold 319 registers at the corner as FIRM
during global placement and release them before legalization
(``flow/cfs_top/request_corner.tcl``): the registers that the request pins
reach, and the request control's state. The entries sent to the slices
(``rq_*``) and the registers that take the slices' reports stay free, since
they belong between the slices and the corner.

The scan segments now end on the top flop nearest their port, and the
``scan_out`` pins sit on the south edge below the east region, where those
segments end (``scan_out[2]`` -15.5 ps left).

The top's own placed timing is -27.0 ps WNS, inside the -47 ps goal. These
views are not the final ones: the top's tree and routing use views of the
routed slice (run top-route-1).
