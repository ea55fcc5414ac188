Top to GDS on views of the routed partitions
============================================

The top was built from synthesis to GDS (``make -f flow/Makefile.top views
finish-top``, 8 threads) on views of the routed slice and of the encoder after
its ECO, written one corner a session. Its own cells number 15,087, and the
whole design 568,186 standard cells with 38 SRAMs.

.. image:: ../doc/images/top_routed.png
   :width: 700
   :alt: Routed top

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement, after setup repair
     - -244.4 ps WNS, -622 ps TNS at ``req_ready``, from ``u_buffers.state``
       through the line state to the corner
   * - Clock tree
     - 56 delay buffers; repair ended at -506 ps (``u_request.entry_gate``
       enable) and hold at -33.9 ps with 1,554 hold buffers
   * - Global route
     - no overflow, 4.9% of the resources used, 872,538 um
   * - Detailed route
     - 3278, 278, 137, 0 violations; 37.6 minutes, 31.4 GB peak
   * - GDS
     - the first merge left the partitions empty, so ``ADDITIONAL_GDS`` now
       names their GDS

The early views (run top-place-1) gave -27 ps after placement, and these gave
-244 ps. The difference is placement: this time fewer of the request
control's registers were held at the corner (175 against 319), and the event
buffer state (``u_buffers``), which decides the setup entry of each line,
stayed in the middle, so its path to ``req_ready`` crossed the east region.
The request corner must take the event buffer state as well.

After the tree the worst path is the request entry gate's enable. The gate is
clocked near the root of the top's tree, while the registers that decide
``send`` are clocked some 400 ps later, balanced to the partitions' insertion
delays. This is the slice's old fault (review row S7) at the top, and its fix
is the same: load enables for the entry registers, or an enable taken from a
register.

The whole sign-off run is recorded in ``runs/signoff.csv`` and its failures in
``signoff/pending``.
