Encoder timing ECO on the routed database
=========================================

The encoder's first whole sign-off run (signoff-encoder-1) missed output setup
by 2.6 ps at ``wl_data[63]`` and port skew by 8.6 ps: ``first_pin[2]`` and
``data_pin[111]`` were clocked 56 ps before the mean (limit 47.2 ps). Both
were mended by ``make eco-encoder`` (``flow/common/eco.tcl``, 4 threads) on the
routed database, with the sign-off run's extracted parasitics read for the slow
and the fast corner::

    ECO before: setup WNS -0.8 ps, TNS -0.8 ps, hold WNS 8.6 ps
    Port clocks before: 590 port registers, worst -55.8 ps, 21 over 25 ps
    Port clocks: data_pin[111]$_DFF_P_ gets delay buffer eco_clock_delay_0 (-55.4 ps)
    Port clocks: first_pin[2]$_DFF_P_ gets delay buffer eco_clock_delay_1 (-55.8 ps)
    Port clocks after: 590 port registers, worst -36.5 ps, 21 over 25 ps
    [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
    ECO repaired: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS 8.6 ps
    ECO: 23 nets to route again

Only the two new buffers and the four resized cells moved (every other cell
was locked around detailed placement). The 23 nets whose pins changed lost
their wires and were routed again. Detailed routing still went over the whole
block in every iteration (145, 51, 43 and 0 violations, 26 minutes, 23.2 GB),
and fill, the final report and the GDS followed, 34 minutes in all.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - signoff-encoder-1
     - after the ECO
   * - Setup WNS, func, SS
     - -2.6 ps (output)
     - +4.4 ps
   * - Hold WNS
     - +8.6 ps
     - +2.1 ps
   * - Port skew (limit 47.2 ps)
     - 55.8 ps
     - 26.8 ps
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Mutants (all / control)
     - 83.3% / 95%
     - 90% / 95% (testbench change, not the ECO)

The second whole run (``signoff run signoff/cfs_encoder.toml -j 3 --record``)
fails only its cell bar (62,377 cells against 60,000, no inferred clock gates)
and two pending rows that nothing fails under any more, which were removed.
Power is 19.0 mW, IR drop 0.30% and utilization 62.0% after the ECO.
