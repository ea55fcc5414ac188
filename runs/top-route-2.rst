Top to GDS with balanced gate branches
======================================

The top was built again from synthesis to GDS on the views of run top-route-1
(``make -f flow/Makefile.top place-top``, then ``finish-top``, 8 threads),
with the changes listed in runs/top-signoff-1.rst. Sign-off ran on it without
its DRC and LVS steps (``--only`` every other check, 10 cores), because the
command's DRC of the top does not fit in the machine's memory.

The placement of this run (run top-place-2) was made before the top's
constraints held every pin to 320 ps. Its tree, global and detailed routes
were made after. A rebuild from the committed files places the top with that
limit as well.

.. image:: ../doc/images/top_routed.png
   :width: 700
   :alt: Routed top, second pass

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - -6.3 ps WNS at SS on the top's own paths (run top-place-2)
   * - Clock tree
     - 6 buffers ahead of five clock gates, which then lay within 21 ps of
       the free tree's port registers; 1,873 hold buffers
   * - Global route
     - no overflow, 881,426 um; 703 buffers on 364 nets for slew, 869 hold
       buffers
   * - Detailed route
     - 4,098, 481, 291, 18 and 7 violations, then 1 left after 57
       iterations (M3 spacing between VSS and one signal net at
       662.76, 307.82 um); 52.6 minutes, 33.3 GB peak

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - top-signoff-1
     - This run
   * - Setup, func, SS
     - -295.2 ps, 59 endpoints
     - -27.6 ps, 3 endpoints (scan links from the encoder to slice 0)
   * - Hold
     - -54.4 ps at SS, -37.2 ps at FF
     - met at SS; -63.7 ps at TT and -113.5 ps at FF at the encoder's
       sample pins (247 endpoints)
   * - Port skew at SS
     - 180.4 ps, 235 of 1,045 registers over
     - 90.7 ps, 2 of 1,044 over (``u_gather.out_valid``,
       ``u_reset.core_reset``)
   * - Clock slew at TT
     - 432 ps at the reset synchronizers
     - 313.6 ps at ``u_registers.top_station.scratch[6]``, 112 pins over 60 ps
   * - Pulse width
     - -150 ps at the reset synchronizers
     - -7.1 ps at ``u_registers.top_station.scratch[6]``
   * - Slew, capacitance
     - 67 pins over, one capacitance
     - 29 pins over (worst 574 ps at ``wire28040/A``, on the encoder's clock
       net), no capacitance
   * - Structure, size, rtl
     - unread inputs not listed
     - pass
   * - Static IR drop
     - 3.90% VDD, 4.93% VSS, worst over slices 0 and 2
     - 28.7% VDD, 27.5% VSS at 521 and 503 cells of the middle channel;
       2.03% and 1.90% everywhere else (limit 2.25%)
   * - Mutants, bench, coverage, gatesim, equiv
     - pass
     - pass

The clock arrivals at SS of the top's 2,237 registers on ``clk`` now lie
between 0.944 and 1.108 ns, against 0.811 to 1.19 ns before.

The hold misses at the encoder's sample pins come from the encoder's clock
net. Its last stage is a BUFx24 whose input sees 574 ps of slew, so the
encoder is clocked late against the top's registers, and the sample inputs,
which count from the top's mean arrival with a zero minimum budget, arrive
too early for it. The tree needs buffers at a shorter distance towards the
encoder (``CTS_BUF_DISTANCE``), and the gates' target should be the
partitions' own register arrival rather than the free tree's.

Every cell over the drop limit stands in the horizontal channel between the
slice rows (y = 216 to 229 um, x = 100 to 560 um), among them the tree's delay
buffers that the legalizer put there. The rest of the die is inside the top's
share of the drop. The grid of this run lacks the M3 pieces that the first
run's rail-to-M7 stacks had in that channel (1,352 VDD stacks there in both),
which came with the new cut pitch, but the cause of the drop in the channel was
not found before the session ended. The grid check passes (every supply net in
one piece).

The routing check found the router's one M3 marker and 6 shorts of the VDD and
VSS rails to the partitions' M2 obstructions, at the edges of the same channel
(for example at 229.79, 228.69 um on slice 0's south edge). The rails of the
channel's outer rows therefore reach into the partitions' keep-outs, which
points at the rows and rails of that channel as the cause of its drop as well.

The run's verdict was SIGNOFF FAIL, from three rows of ``signoff/pending`` that
no longer failed (size, rtl, structure) and are removed now. Not run: the DRC
and LVS steps, and with them ``record``. ``levels`` fails because the slice's
RTL changed after its routed run.
