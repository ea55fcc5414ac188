First timing ECO on the routed top
==================================

``make -f flow/Makefile.top eco-top TOP_CORES=8`` on the third routed top
(run top-route-3), from the parasitics of its sign-off run: slew repair
(``ECO_REPAIR_DESIGN = 1``), the early port registers delayed, setup and then
hold repair, the changed nets routed again, fill, the flow's report and GDS.
It ran after the session's landing, and its result is not adopted.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Before (sign-off's parasitics, both corners loaded)
     - setup -79.6 ps, TNS -4,136 ps, hold -94.4 ps
   * - Slew repair
     - 76 buffers on 79 nets
   * - Port registers
     - 30 early port registers got a delay buffer at their clock pin
   * - Setup, hold repair
     - 212 cells resized (203 to another Vt), 349 hold buffers; setup
       +5.1 ps, hold -31.0 ps (RSZ-0064 at ``u_encoder/smp_data[105]``)
   * - Detailed route
     - 2,310 nets routed again: 7,948, 271, 226, 4 and 1 violations, then 0
       after 7 iterations; 33 GB peak

Sign-off (``--only lock,design,structure,equiv,placement,parasitics,corners,slack,clocks,electrical``,
``--out build/signoff/cfs_top_eco``, SIGNOFF PARTIAL):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - top-route-3
     - After the ECO
   * - Setup, func, SS
     - -79.6 ps, 177 endpoints
     - -319.1 ps, 59 endpoints (``u_request.rq_steps[94]`` to
       ``u_slice2/rq_steps[30]``)
   * - Hold
     - -72.4 ps SS, -67.6 ps TT, -94.4 ps FF
     - met at SS; -19.4 ps TT, -27.1 ps FF (``u_encoder/smp_data[105]``)
   * - Slew, capacitance
     - 27 pins, worst 973 ps
     - 55 pins, worst 1,203 ps at ``wire31868/A``; one pin at 43.2 fF
       against 23.0 fF (``wire31869/Y``)
   * - Port skew, clock slew
     - 96.2 ps, 220.3 ps
     - 97.7 ps, 218.2 ps

Hold repair on the routed wires did most of what was missing at the
encoder's sample pins. The slew repair did the opposite of its aim on the
nets to slice 2: it places its buffers along the straight line from the east
region to slice 2's pins, which runs over slice 3, the legalizer moves them
to the nearest rows, and the wires between them route round slice 3 again,
now from worse places (``wire31868`` and ``wire31869`` on
``rq_steps[30]``'s net). Those nets need buffers placed along their routed
path through the channels, as ``partition_clock_feed.tcl`` does for the
partitions' clock pins, before global routing (review row S20).
