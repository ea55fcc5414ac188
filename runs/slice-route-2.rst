Slice to GDS and its first whole sign-off run
=============================================

The slice's route of run slice-route-1 was run again from its global route
(8 threads) and converged as before::

    38597. 4752. 3289. 85. 4. 0.

Detailed routing took 74.6 minutes at a peak of 37.9 GB, with 766,551 um of
wire and 1,316,883 vias. Fill, the final report and the GDS followed, and
``signoff run signoff/cfs_slice.toml -j 4 --record`` judged the result in
43 minutes.

.. image:: ../doc/images/slice_routed.png
   :width: 500
   :alt: Routed slice, M2 to M6

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup WNS, func, SS
     - -29.9 ps, 349 of 33,914 endpoints, TNS -2.40 ns
   * - Output setup, func, SS
     - -0.7 ps (``ga_data[18]``)
   * - Hold WNS, FF / TT / SS
     - -45.5 / -36.3 / -12.5 ps, 42 endpoints, all at input pin registers
   * - Shift mode at 10 ns
     - +2.72 ns setup; hold as in func
   * - Router violations, DRC, LVS, antenna
     - 0, 0, pass, pass
   * - Static IR drop
     - 1.50 mV, 0.21% (partition share 0.75%)
   * - Power, typical corner, workload
     - 46.2 mW, of it 32.0 mW in the SRAMs and 5.0 mW in the clock
   * - Utilization
     - 58.7% of the core after the tree and repair
   * - Cells
     - 99,221 without buffers and ties (bar 72,000), 16,522 registers
   * - Clock insertion, skew
     - 493 ps mean at SS, 114 ps skew
   * - Scan flush (``make scan-flush-slice``)
     - 9 chains (2,048 or 2,049 flops, 133 on ``ring_clk``), 0 of 256 bits wrong

Everything else that sign-off checks passes, including the bench and the
gate-level bench on the final netlist, coverage (100% of lines and branches),
mutants (86.7%), crossings, the grid and the placement rules.

What fails, and why:

- ``slack``: the setup misses sit in the fill groups' window logic. The hold
  misses are the input pin registers (``rq_group_pin``, ``rq_steps_pin``),
  which are clocked up to 75 ps after the mean that the port budgets count
  from, while the minimum input budget is zero. Hold buffers there run into the
  same pins' 70% setup budget (run slice-cts-2).
- ``clocks``: port skew 75.0 ps against 47.2 ps for the same reason, and a
  clock slew of 163.8 ps at the 48 read registers of bank 4. After the tree,
  the SRAM's clock pin was hung on the nearest leaf of its bank gate, whose
  driver stands 68 um from the pin, and that leaf also clocks the registers.
  A buffer of the SRAM's own at its pin would keep the leaf's slew.
- ``electrical``: 45 pins over the 320 ps slew limit (worst 362 ps) on long
  repeater chains.
- ``rtl``: 105 RTL registers, starting with ``fill.arbiter.second_request``,
  carry another name in the final netlist, where the register lives in the
  parent and the name of the arbiter's input port is lost, and 71 netlist
  registers have no RTL name. The proof stops there, and over random cycles
  the unpaired registers take different values, so 6,636 registers and
  ``rd_ready`` differ downstream. The gate-level bench passes on the same
  netlist. The names have not yet been aligned.
- ``size``: no clock gates are inferred, so every enable is a load mux.

The fixes for the timing and clock items (balancing the port registers after
setup repair, a minimum input budget from the driving register's
clock-to-output, a buffer at each SRAM's clock pin) need the tree built again.
A timing ECO on the routed database was not run on the slice: on the encoder
every detailed-route iteration of the ECO went over the whole block (about
ten minutes an iteration at 69,000 cells, run encoder-eco-1), and the slice
would have run into the top's route for memory.
