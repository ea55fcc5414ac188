On-chip variation in the partitions' timing views
=================================================

Flat timing of the fifth top after its second ECO (runs/top-eco-2.rst) read
the request inputs of slices 0 and 2 at -44.5 and -47.3 ps of setup, where
the top's sign-off, which times each slice by its view, read -6.5 ps. This
record traces the difference and the change made for it.

Tracing
-------

Worst path in flat timing (func, slow, ``build/flat/func_slow/boundary.rpt``):
``u_request.rq_steps[67]`` to ``u_slice2/rq_steps_pin[3]``, 11 channel feed
buffers at the top, then five buffers inside the slice (four of them hold
buffers of the slice's own repair) to the port register. The slice's slow
view (``cfs_slice_ss.lib`` of slice-route-5) gives the setup arc of
``rq_steps[3]`` to ``clk`` as -298.2 ps (rise) and -294.6 ps (fall).

The slice alone, timed in OpenROAD with the view's own constraints
(``cfs_slice_ss.sdc``, ideal input, clock source latency 0) from
slice-route-5's final database and parasitics:

.. list-table::
   :header-rows: 1

   * - Part of the check
     - Derated (0.95 early, 1.05 late)
     - Without derates
   * - Input pin to the register's D, late
     - 145.5 ps
     - 138.6 ps
   * - Clock pin to the register's CLK, early
     - 433.3 ps
     - 456.1 ps
   * - Library setup time
     - 22.9 ps
     - 22.9 ps
   * - Setup arc (data + setup - clock)
     - -264.9 ps
     - -294.6 ps

The view's value is the one without derates, to the 0.1 ps. Writing the
model again after ``set_timing_derate -clock -late 0.95``, and after
``set_timing_derate -late 0.95``, gave the same values: ``write_timing_model``
does not apply the constraints' derates. The top's sign-off derates the
view's delay arcs as cell delays, but a setup or hold constraint is not a
delay and is read as written, so every constraint arc of both partitions'
views was optimistic by 5% of the clock and data paths inside the partition:
29.7 ps on this pin's setup and 30.2 ps on its hold.

The rest of the 40.8 ps (-6.5 against -47.3) is the top's slew at the pin.
In flat timing the first buffer inside the slice takes 52.7 ps where the
ideal input gives 25.5, and the slice's first clock buffer 42.2 ps against
31.9; the view's arcs are scalars and do not follow the input's slew. That
part is not corrected in the views; flat timing shows it.

Change
------

``flow/views/view_derate.tcl`` (new, called at the end of
``write_views.tcl`` for each corner) times each constrained input of the
view from an ideal input delay against its related clock twice, with the
constraints' derates and with ``unset_timing_derate``, and adds the loss of
setup slack to the pin's setup arcs and the loss of hold slack to its hold
arcs. The view's own values check the measurement: the arc plus the nominal
slack must come out the same for every input of one clock (the period less
the setup uncertainty, or minus the hold uncertainty), within 2 ps, or the
step stops with FLW-994.

Results
-------

On slice-route-5 at the slow corner (probe, not adopted): 142 inputs, 568
values corrected; ``clk`` setup arc plus nominal slack 915.0 ps on all 128
``clk`` inputs (943 - 28), hold -10.0 ps, ``ring_clk`` 19,972.0 and -10.0
ps; largest corrections 31.2 ps (setup) and 32.2 ps (hold). ``rq_steps[3]``
reads -264.9 ps (fall) and -268.4 ps (rise) after it. The LEF written in the
same session equals the one the top was built on.

Encoder (encoder-eco-2's database), written again at each corner with
``make -f flow/Makefile.top views-encoder``: 254 inputs and 1,016 values at
each corner; largest corrections 29.3 / 30.1 ps (slow, setup / hold), 21.7 /
22.2 ps (typical), 17.2 / 17.5 ps (fast); the sums are 915.0 ps and -10.0 ps
on every input at every corner. Its LEF is unchanged.

Bad-input test: ``make -f flow/Makefile.top view-derate-test`` writes the
encoder's fast view, passes the step on it, then moves one setup value 5 ps
and expects FLW-994. It stopped with "the setup arcs to clk do not match the
nominal measurement (spread 3.8 ps)" (the moved value was not the pin's
worse edge, so its sum moved 3.8 ps). Its first run counted that as a fail,
since the test looked for the message text where the Tcl error carries only
the code; the test now looks for the code.

The top's sign-off with the corrected views reads the partitions' boundary
paths about 30 ps worse at the slow corner, in setup and in hold; the third
top ECO is judged with them.
