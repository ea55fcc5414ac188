Slice to GDS on the one-register RTL, with its clock gates balanced
===================================================================

The slice was built again from synthesis to GDS
(``make -f flow/Makefile.partitions place-slice``, 4 threads; tree and global
route 6; ``finish-slice`` 8) in a build folder of its own, from the RTL of
commit "Hold each piece of the slice's state in one register" and these flow
changes, each from run slice-route-2's report:

- repair to 20% inside the slew and capacitance limits (45 pins up to 362 ps
  in slice-route-2);
- ``GATE_BALANCE = 1``: buffers ahead of the clock gates whose registers are
  clocked ahead of the free tree's port registers (review row S10);
- ``PORT_CLOCK_BALANCE = 1``: the port registers balanced between setup and
  hold repair (S10);
- ``SRAM_CLOCK_BUFFER = 1``: each SRAM clock pin on a buffer of its own
  beside its leaf's buffer (S11).

The top of this session (run top-route-3) still uses the views of
slice-route-2; views of this slice and a top on them are the next step.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 109,459 cells (14,070 um2)
   * - Placement
     - -10.7 ps at SS after the placement repair (44 endpoints)
   * - Clock tree
     - the nine SRAM clock pins each on a buffer of their own; one buffer
       ahead of the root gate (its 14,979 registers from -19.0 to +9.7 ps of
       the free port registers) and one ahead of bank 4's gate; port
       registers balanced after setup repair, worst from -125.5 ps to
       -37.3 ps of the mean (69 of 390 over 25 ps); setup +0.04 ps, hold
       -46.5 ps at ``rq_line_start_pin`` (1,965 hold buffers)
   * - Global route
     - no overflow, 981,931 um; setup +0.02 ps, hold -53.6 ps at
       ``rq_line_start_pin`` (230 hold buffers)
   * - Detailed route
     - 40,958, 5,197, 3,645, 98, 19 and 15 violations, then 0 after 8
       iterations; 80 minutes, 39.4 GB peak

Sign-off
--------

``signoff run signoff/cfs_slice.toml -j 12 --record`` (34 minutes; a first
attempt beside the top's sign-off was killed by the kernel for memory). The
verdict was SIGNOFF FAIL: ``rtl`` and ``electrical`` failed only because their
pending rows no longer fail, and size, slack and clocks stand open.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - slice-route-2
     - This run
   * - rtl
     - 105 registers without a partner of the same name
     - pass
   * - Setup, func, SS
     - -29.9 ps, 349 endpoints; output -0.7 ps
     - -29.9 ps, 208 endpoints (``fill.decoder[0]`` to ``fill.store[1]``);
       output -4.8 ps (``ga_data[5]``)
   * - Hold at the input pin registers
     - -45.5 ps at FF, 42 endpoints
     - -15.7 ps at SS, -35.2 ps at TT, -44.1 ps at FF (``rq_line_start_pin``,
       111 endpoints at FF)
   * - Port skew at SS
     - 75.0 ps, 189 of 367 over
     - pass, 30.9 ps
   * - Clock slew at TT
     - 163.8 ps at 48 bank read registers
     - 113.6 ps at ``fill.bank[4].storage.read_data[61]``, 23 pins over
   * - Slew
     - 45 pins up to 362 ps
     - pass
   * - DRC, LVS, routing, IR, power, mutants, gatesim, bench, coverage
     - pass
     - pass (IR 0.24%, 46.2 mW)
   * - Cells (buffers and ties aside)
     - 99,221
     - 99,542 (bar 72,000)

The port registers now sit within the limit of their mean, and the slice's
slew is clean. The input pins' hold is the matter left at the slice (review
row S10): with a zero minimum input budget, the derates on a 600 ps tree ask
for about 45 ps of delay on those inputs, and hold repair stops at their
setup budget. Bank 4's read registers still see 114 ps of clock slew; the
cause was not read yet. These views have not been written, and the top still
uses those of slice-route-2.
