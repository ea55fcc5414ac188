Slice with the eleven-entry request queue
=========================================

The slice built from synthesis on the RTL of commit "Request queue of eleven
entries ..." (review row S40), in ``build/flow/cfs_slice``, with three flow
changes against slice-fetch-1: input pin registers pulled back to their pins
after global placement (S41), clock nets routed on M4 to M6, and hold repaired
again at the end of the global route stage on budgets read again (S42).
Synthesis to the tree stage ran at 8 threads (``make -f flow/Makefile.partitions
grt-slice PARTITION_CORES=8``), the last global route stage at 10, the
detailed route at 12.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Synthesis
     - 77,684 cells, 71,124 without buffers and ties (bar 72,000); 16,102
       flops, 165 clock gates (gates from 16 flops: with 32 the slice read
       72,118, over the bar)
   * - Global placement
     - 17 minutes; ``pin_register_pull.tcl`` moved ``iss_pop_pin`` from
       169.9 um, ``rq_valid_pin`` from 78.7 um and ``wl_valid_pin`` from
       100.3 um of their pins to 8 um (3 of 133 input pin registers)
   * - Placement repair
     - setup -59.5 ps (2,020 endpoints, ``read.slot_limit_less``), against
       -38.1 ps in slice-fetch-1
   * - Clock tree
     - 64 minutes; setup repair from -339.5 ps (3,960 endpoints) to -72.6 ps
       (956 endpoints, the new gates' enables, ``_134402_/ENA``); hold -4.0
       ps after 1,813 hold buffers. The port clock balance left the 392 port
       registers within +50.2 ps of the mean, 133 over 25 ps
   * - Global route, first
     - no overflow; stopped with DPL-0036: the repair's wire buffer
       ``wire25275`` lay over an SRAM, beyond the legalizer's reach of 27 um
   * - Global route, second
     - no overflow (870,144 um, 3.7 minutes for the route itself); after the
       stage's repairs setup -112.9 ps at ``wake`` (TNS -1,466 ps), hold
       +9.8 ps. The hook's clock repairs moved 33 leaf buffers and several
       dozen output registers and took hold to -19.8 ps; with the budgets
       read again setup read -47.2 ps and hold -94.7 ps; ``repair_timing``
       then stopped with EST-0104, and the fallback repair on placement
       parasitics inserted 507 hold buffers and crashed the incremental
       route's legalization (signal 11 in ``GlobalRouter::addDirtyNet``). No
       database was written
   * - Global route, third
     - 40 minutes at 10 threads, no overflow (870,144 um). After the stage's
       repairs setup -112.9 ps at ``wake`` and hold +9.8 ps, both on the
       budgets of the tree stage's reference register; with the constraints
       read again (``post_global_route.tcl``, the clock repairs off) setup
       read -32.0 ps (TNS -341 ps) and hold -56.4 ps at the input pin
       registers, and the second hold repair (213 buffers) left setup -35.3
       ps (TNS -493.6 ps) and hold +11.6 ps

Detailed route: 71 minutes at 12 threads, 35.4 GB; 41,574 violations after the
first pass, then 6,594, 5,162, 231, 2 and 0. The finished slice has its GDS.

.. image:: ../doc/images/slice_queue1.png
   :width: 360
   :alt: Routed slice, M2 to M7

The routed slice (M2 to M7 shown, ``scripts/layout_image.py`` on its GDS).

The clock layer setting did not take hold in the routed result: the clock nets
still carry 31.3 of their 60.0 mm on M2 and M3 (M2 11.8, M3 19.5, M4 13.5, M5
12.3, M6 2.8 mm), about as in slice-fetch-1, although the global route stage
printed ``Clock nets routed on M4-M6``. Not traced.

The tree stage is worse than slice-fetch-1's (-45.9 ps at the wake register):
the twelve clock gates added by the lower gate threshold take their enables
from deep logic, and a gate sits about 330 ps of tree above its registers, so
its enable path loses that much of the period. The worst such path runs from
``fill.store[1].slots.decoded_block[1]`` through six MAJx2 stages to
``_134402_/ENA``.

Mutant survivors of slice-fetch-1's draw
----------------------------------------

Each survivor was rebuilt from the source with the same change (in all four
slices, as sign-off's mutants are) and run on the twelve bench runs, with port
traces of every change at the top's ports, ring bytes included, against the
unmutated RTL over 26 runs.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Outcome
   * - 109
     - Killed. The spread run has a phase of steps of 3 with one channel of
       every group 16 samples ahead: on the mutant ``MISMATCH line 7 point
       19 channel 30 index 89: got 911 expected 257``, ``BENCH FAIL``; the
       RTL passes (commit "Spread run: steps of 3 with one channel ...").
   * - 23
     - Proven equivalent for group 1 by ``scripts/prove_end_offset.sh``
       (SymbiYosys: ``prove PASS``, ``cover PASS``), given table entries
       with address bits 1:0 clear, as the interface guarantees; the script
       exits 1 on a block length of 6 + 8W.
   * - 25
     - Not answered. The mutated index points 64 below the vector; Verilator
       keeps the low six bits and reads the same bits (32,000 cases, none
       differ), where Icarus returns X in half of them.
   * - 11
     - Not answered. ``eoe_valid`` on almost every cycle makes a buffer
       READABLE about four cycles earlier in the lines run; the data stay
       correct, and the interface sets no earliest time for READABLE.
   * - 96, 98
     - Not answered. Extra table reads and earlier rows (96), and the slice
       clock stopping for a cycle while an in-flight bank read is its only
       activity (98); port traces matched in all 26 runs.
   * - 100
     - Not answered. The root gate never closes, which changes power only;
       port traces matched in all 26 runs. No formal check was run.
   * - 104
     - Not answered. The ring station copies the core value on every ring
       cycle without the handshake, a crossing fault that untimed
       simulation cannot see; port traces matched in all 26 runs.

Sign-off
--------

``signoff run signoff/cfs_slice.toml -j 14 --record`` (about 20 minutes),
with slice-fetch-1's pending rows in place.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - slice-fetch-1
     - slice-queue-1
   * - setup (SS)
     - -46.7 ps, 470 endpoints (slot stores, decoders)
     - -51.5 ps, 80 endpoints, 475.7 ps in all (write link to the bank
       SRAMs); output setup -14.0 ps at ``rq_free`` (2 endpoints)
   * - hold
     - -31.5 ps SS, -43.3 ps TT, -48.2 ps FF (86 to 103 endpoints)
     - met at SS and TT; -0.06 ps at FF (``scan_in[2]`` to a slot store's
       SI, 1 endpoint) in both modes
   * - port skew
     - 71.4 ps (bar 47.15 ps), 6 of 368 over
     - passes
   * - clock slew (TT)
     - 150.1 ps at 59 pins
     - 63.6 ps at 14 of 16,102 pins (limit 60),
       ``fill.group[0].engine.window[62]``
   * - electrical
     - pass
     - pass
   * - the other checks
     - pass
     - pass (size, placement, structure, grid, design, bench, coverage,
       crossings, equiv, rtl, macros, parasitics, corners, lvs, power, ir,
       gatesim, routing, drc, exceptions, constrained, sdc)

The input pin registers' hold, -48.2 ps in slice-fetch-1, is met: the
second hold repair on budgets read again at the global route stage (S42) did
what the flow's first repair could not. The worst setup path now runs from
``wl_data_pin[1]`` through eleven hold buffers (about 0.5 ns) to
``fill.bank[4].storage.sram.memory/wd_in[1]``: the bank SRAM is clocked about
480 ps after the write link's pin registers (the bank gate and four gate-feed
buffers), so the hold repair for the SRAM's hold time fills the setup window.

The run ends ``SIGNOFF OPEN cfs_slice (not signed off): 25 passed; open:
slack, clocks``. The mutants check passed with seven survivors, those listed
above less 109, which the spread run now catches.

Not done: no ECO has run on this slice (the write link's hold buffers, the
new clock gates' enables, ``rq_free``'s output, the clock slew at 14 pins);
why the clock layer setting did not hold is not traced; the top has not been
built on this slice's views.
