Slice with the window-fill bank order
=====================================

The slice built from synthesis on the RTL of commit "Slice fetch: bank arbiter
serves the emptiest window first ..." (review row S40), with the flow settings
of slice-wake-1 (``flow/cfs_slice/config.mk``, ``flow/Makefile.partitions``),
in ``build/flow/cfs_slice``: synthesis to the tree stage at 7 threads
(``make -f flow/Makefile.partitions cts-slice PARTITION_CORES=7``), the global
route at 8 (``grt-slice``), the detailed route and finish at 12
(``finish-slice``).

Stages
------

- Synthesis: 77,912 cells, 71,346 without buffers and ties (size check, bar
  72,000); 16,018 flops, 151 clock gates (``signoff run
  signoff/cfs_slice.toml --only lock,size``: PASS).
- Placement: setup -38.1 ps after the placement repair (1,327 endpoints, at a
  fill group's ``width_two``), against -21.8 ps in slice-wake-1; global
  placement 16 minutes.
- Clock tree (55 minutes): the gate feed put 28 buffers on the 8 bank gates'
  outputs, the SRAM clock alignment took 20 delay buffers out, the gate balance
  read 352 free port registers at 608.4 ps on average. Setup -45.9 ps after
  repair, at the wake register's input (as in slice-wake-1, where
  ``late_capture.tcl`` mends it at global route); hold -18.3 ps at
  ``rq_setup_pin`` after 1,111 hold buffers. The port clock balance left 392
  port registers with the worst at +55.1 ps from the mean and 10 over 25 ps.
- Global route (50 minutes at 8 threads): no overflow (13 extra iterations),
  875,891 um. ``late_capture.tcl`` clocked the wake register from -23.1 to
  +29.3 ps of the mean. After repair (30 ps setup margin, 15 ps hold margin,
  248 buffers, 1,741 hold buffers) hold met its margin, and setup read
  -112.8 ps at ``iss_pop_pin``'s input (1,611 endpoints under the 30 ps
  margin, TNS -5,646.8 ps against it). The pin register stood at (136.1,
  68.8) um, 160 um from its pin at (186.5, 176.5) um; its own paths had about
  178 ps of setup slack (tree stage, placement parasitics). Review row S41.
- Pin register move (``make -f flow/Makefile.partitions pin-move-slice``,
  ``pin_register_move.tcl``): the register and its D-pin gate moved to
  (177.7, 168.5) um and the design was routed globally again: the input read
  -75.5 ps, but the full global route needed 43 extra iterations (884,365
  um) and the session read -420.9 ps of setup at window registers behind the
  SRAMs and -156.6 ps of hold. With placement parasitics the moved database
read -132.5 ps at four clock gates' enables, which the register's output now
reaches over 160 um of unbuffered wire (+178 ps before the move), so a move
needs the repair run again after it. The move was not kept, and
  the detailed route started from the stage's own global route
  (``5_1_grt_unmoved.odb``).
- Detailed route (77 minutes, 34.6 GB at 12 threads): 41,715 violations
  after the first pass, 7,005, 5,573, 217, 42, 13, 11, 11, then 0. The
  finished slice has its GDS (``6_final.gds``).

.. image:: ../doc/images/slice_fetch1.png
   :width: 360
   :alt: Routed slice, M2 to M7

The routed slice (M2 to M7 shown, ``scripts/layout_image.py`` on its GDS).

Sign-off
--------

``signoff run signoff/cfs_slice.toml -j 12 --record`` (about 20 minutes),
with the former slice's pending rows in place::

    SIGNOFF FAIL cfs_slice (not signed off): 24 passed; failed: electrical;
    open: slack, clocks

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - This run
   * - electrical
     - every item passes; it failed only because nothing now fails under the
       pending row of slice-wake-1's slew, which is taken out
   * - slack
     - setup -46.7 ps at SS (470 of 33,039 endpoints: 308 slot store
       registers, 139 decoder registers, 9 SRAM pins from the fetch
       requests, ``iss_pop_pin`` at -26.7 ps, the wake register); TT and FF
       setup met. Hold -31.5 ps at SS, -43.3 ps at TT, -48.2 ps at FF (86 to
       103 endpoints: the input pin registers ``wl_data_pin``,
       ``rq_steps_pin`` and others, and two scan inputs), both modes
   * - clocks
     - port skew 71.4 ps at SS against 47.15 ps (6 of 368 port registers
       over, the worst ``fill.group[2].engine.window[493]`` at 676.3 ps
       against a mean of 604.8 ps); clock slew 150.1 ps at TT against 60 ps
       at 59 of 16,018 clock pins
   * - size, placement, structure, grid, design, bench, coverage, crossings,
       equiv, rtl, parasitics, corners, lvs, macros, drc, exceptions,
       constrained, sdc, routing, power, mutants, gatesim, ir
     - pass: 71,346 cells, utilisation 61.4%, 703,431 um of wire, 38.5 mW
       (31.3 mW of it in the SRAMs), static IR drop 0.22%

The mutants check passed (27 of 30 caught in the whole draw, 15 of 20 in
the control draw) with eight survivors that no test answers yet
(``build/signoff/cfs_slice/mutants/mutants.csv``):

- 11: ``eoe_valid`` inverted (``cfs_slice.v:257``)
- 23: ``one_end_second[1]`` stuck at 0 in group 1 (``cfs_fill_group.v:216``)
- 25: bit 6 of a constant inverted in group 1's ``width_at_four`` look-up
  (``cfs_fill_group.v:123``)
- 96: group 1's row-issue match stuck at 0 (``cfs_fill_group.v:98``)
- 98: the arbiter's ``busy`` stuck at 0 (``cfs_fill_arbiter.v:185``)
- 100: the wake register's input stuck at 1 (``cfs_slice.v:163``)
- 104: the ring station's ``copy`` stuck at 1 as the mirror's load
  condition (``cfs_ring_station.v:86``)
- 109: ``check_load`` inverted as the load condition of ``check_block``
  (``cfs_slice_read.v:229``)

Survivor 23 changes bit 1 of a block's end offset, which is 0 wherever a block
can end (every block is 4 + 8W bits from bit 0 of its stream); that is
reasoning, not a proof by the tool. The others need tests, or an argument
that they change only power or idle behaviour, made and checked one by one.

Not done: no ECO has run on this slice, and the top has not been built on
its views.
