Slice ECO on slice-wake-1
=========================

The routed slice of run slice-wake-1 with the misses traced there (slew at
one 142-load net, setup at ``iss_pop_pin``, the input pin registers' hold,
clock slew at one far leaf buffer, port skew), repaired on the routed
database: ``make -f flow/Makefile.partitions eco-slice PARTITION_CORES=8
ECO_SIGNOFF_DIR=build/signoff/eco_in_slice``, where
``build/signoff/eco_in_slice/cfs_slice`` links the partial sign-off run of
slice-wake-1 (its parasitics and its slow-corner slew report). The settings
are ``SLICE_ECO_SETTINGS`` of ``flow/Makefile.partitions`` at the commit of
this record.

Repair on sign-off's parasitics
-------------------------------

Figures of the ECO session (slow and fast corners, sign-off's SPEF; new nets
carry no wire parasitics there):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before
     - setup -66.1 ps (``width_three[2]``), hold -29.6 ps (``core_reset_pin``)
   * - Slew split (``slew_split.tcl``)
     - ``net21353``'s 142 loads in six groups of 20 to 26, one BUFx4f each;
       setup -20.3 ps (``iss_pop_pin``)
   * - Clock fixes (``clock_fix.tcl``)
     - 11 leaf buffers 44 to 58 um from their registers' centre moved to it,
       with their dummy loads; of 352 port registers on ``clk``, 4 over 45 ps
       from the mean of all 374 port registers (584.5 ps): ``eoe_dropped``
       and ``eoe_event`` one tree level up (+47.3 to +13.5 ps),
       ``rq_valid_pin`` (+41.6 ps) and ``wake`` (+55.2 ps) kept their leaves,
       since one level up their inputs' setup read -7.5 and -24.3 ps
   * - Clock delay (``clock_delay.tcl``)
     - one BUFx2 ahead of ``iss_pop_pin``'s clock: -41.4 to -16.0 ps of the
       mean, setup -20.3 to +0.7 ps, hold +13.0 ps
   * - Setup and hold repair
     - 12 cells resized, 2 cloned, 123 hold buffers; setup +1.0 ps
   * - Hold window (``hold_window.tcl``, 3 ps hold, 1 ps setup)
     - 53 pins under the margin, 23 buffers, 31 pins left; hold -11.0 ps
       (``rq_setup_pin``)
   * - Routing
     - 3,768 nets routed again (2,830 of cells within 0.5 um of a changed
       cell)

Detailed route
--------------

The ECO's detailed route at 8 threads (34.6 GB) read 11,884 violations
after its first pass and 2,111 after the second, then stopped in the third
with DRT-1231 (no access point for ``fill.store[1].slots.decoded_block[3]``'s
SI pin and ``read.output_entry[5].entry[169]``'s SE pin), as the first slice
ECO had (S27). The Makefile's access repair then routed the database before
that route again with the nets within 2 um of both pins taken up too (364
nets, with the 3,775 nets without wires): 12,842 violations after the first
pass, 2,161 after the second, and DRT-1231 again in the third at three other
pins (``fill.decoder[2].unit.block_two`` D, ``read.request[7].entry[31]``
D, ``fill.store[2].slots.slot_data[1743]`` SE), none of them on a changed
cell's net. The two routes took 65 and 55 minutes.

Third route: every signal net
-----------------------------

The ECO ran again with ``ECO_FULL_ROUTE=1`` (``SLICE_ECO_ROUTE`` in
``flow/Makefile.partitions``) at 12 threads: the same repair (the same
figures line for line), then 86,499 signal nets routed again from a full
global route, the clock nets keeping their wires except those of changed
cells.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 1
     - 48,326
     - 23.4
   * - 2
     - 5,901
     - 21.4
   * - 3
     - 4,318
     - about 20
   * - 4
     - 1,226
     - 9.8
   * - 5
     - 1,085
     - 6.5
   * - 6, 7
     - 1,080, 1,080
     - 5.7, 5.6

Peak memory 38.6 GB. The slice's own full route (slice-wake-1) had come down
to 229 violations after its fourth pass; this one stood at about 1,080 from
its fifth pass on, so it was stopped in its eighth pass, 97 minutes in, at
the end of the session. The router writes no marker report before its end,
so where the 1,080 lie was not read. Not yet checked: whether the ECO's own
placements crowd a region, for example the 11 leaf clock buffers (BUFx12,
routed with the tree's double-spacing rule) moved into the fill groups'
window registers at x = 71 to 76 um, or the 146 hold buffers at the
north-east request pins.

Global route of the ECO, judged after the stall
-----------------------------------------------

The same ECO ran once more to its full global route and stopped there
(``ECO_STOP_BEFORE_DRT=1``, 14 minutes; ``5_4_eco_placed.odb`` kept). The
global route's congestion report lists one overflow: vertical, capacity 10
and usage 11, at (71.3, 100.9) um, among the clock nets of the fill groups'
window gates (``clknet_*__073707_``, ``__073718_``, ``__073617_``), next to
where the clock fixes moved 11 leaf buffers. So the global route is nearly
clean, and the detailed route's 1,080 violations are local; where they lie
was not read.

Result
------

None: the ECO has no routed database yet, so no sign-off check has run on
it. The figures of record for the slice stay those of slice-wake-1.

Next: a detailed route of ``5_4_eco_placed.odb`` with its marker report
written at a middle pass (``DETAILED_ROUTE_END_ITERATION``) to see where the
violations lie; a trial without the leaf buffer moves; the remaining input
pin hold (S37) and the wake register (S34) in the same round.
