Runs
====

Each row is a run that decided something. Times are the slow corner (SS,
0.63 V, 100 C) at 0.943 ns, with scan flops, clock gates, 5% OCV and the 28 ps
setup uncertainty in. Hold is the fast and slow corners together. A dash means
that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 9 10 8 9 6 20

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - `first-synthesis`_
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 84,314 cells, encoder 50,691, top 3,224
   * - `encoder-place-1`_
     - encoder
     - placement
     - -329.9
     - -632,000
     - -3.5
     - 
     - 
     - 64,280 cells (first RTL)
   * - `encoder-place-2`_
     - encoder
     - placement
     - -3.2
     - -5.6
     - -3.5
     - 
     - 
     - 96.0 x 190.1 um, 53.3%
   * - `slice-place-1`_
     - slice
     - placement
     - -105.8
     - -126,408
     - -7.2
     - 
     - 
     - 188.8 x 189.0 um, 47.1%
   * - `slice-place-2`_
     - slice
     - placement
     - -16.2
     - -379
     - -7.4
     - 
     - 
     - 75,523 cells, 47.1%
   * - `top-grt-1`_
     - top
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 827.3 x 413.6 um
   * - `bench-1`_
     - top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass
   * - `bench-2`_
     - top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 11 of 11 runs pass, four slots, ``DECODERS`` 5
   * - `bench-3`_
     - top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass; new throughput run (queue margin, bursty data)
   * - `partitions-place-3`_
     - slice, encoder
     - placement
     - -29.0 / -0.2
     - -3,845 / -0.2
     - 
     - 
     - 
     - 108,872 and 69,080 cells, no inferred gates
   * - `encoder-cts-1`_
     - encoder
     - clock tree
     - -204.3
     - 
     - -93.3
     - 
     - 
     - stopped: 10,892 hold buffers
   * - `slice-cts-1`_
     - slice
     - clock tree
     - -425.5
     - 
     - -118.2
     - 
     - 
     - stopped: late gate enables
   * - `encoder-route-1`_
     - encoder
     - detailed route
     - +0.4
     - 
     - +15.0
     - 0
     - 18,837
     - stopped: SRAM pins off track
   * - `top-early-1`_
     - top
     - global route
     - 
     - 
     - 
     - up to 193 a tile
     - 
     - stopped: 2,137 delay buffers
   * - `encoder-route-2`_
     - encoder
     - GDS
     - +1.1 (after tree)
     - 
     - +15.0
     - 0
     - 0
     - 55.2%, 69,761 cells
   * - `signoff-encoder-1`_
     - encoder
     - sign-off
     - -2.6
     - -2.7
     - +8.6
     - 0
     - 0
     - 19.0 mW, IR 0.30%
   * - `slice-route-1`_
     - slice
     - detailed route (stopped)
     - -44.4 (after tree)
     - -1,106
     - -46.0
     - 0
     - 3,289 at the third iteration
     - 2,791 hold buffers
   * - `slice-cts-2`_
     - slice
     - clock tree (stopped)
     - -42.4 (after tree)
     - -1,670
     - -49.0
     - 
     - 
     - port registers balanced before repair, undone by it
   * - `slice-route-2`_
     - slice
     - GDS, whole sign-off
     - -29.9
     - -2,401
     - -45.5
     - 0
     - 0
     - 99,221 cells, 58.7%, 46.2 mW, IR 0.21%
   * - `encoder-eco-1`_
     - encoder
     - ECO, GDS, whole sign-off
     - +4.4
     - 0
     - +2.1
     - 0
     - 0
     - port skew 26.8 ps, 19.0 mW, IR 0.30%
   * - `top-place-1`_
     - top
     - placement (early views)
     - -27.0
     - -180
     - 
     - 
     - 
     - 887.8 x 443.9 um
   * - `top-route-1`_
     - top
     - GDS, whole sign-off
     - -295 (sign-off)
     - 
     - -54.4
     - 0
     - 0
     - 887.8 x 443.9 um, 15,087 own cells
   * - `top-signoff-1`_
     - top
     - whole sign-off (killed in DRC)
     - -295.2 (sign-off)
     - -1,551
     - -54.4
     - 
     - not reached
     - 887.8 x 443.9 um
   * - `top-place-2`_
     - top
     - placement
     - -6.3
     - -14.5
     - 
     - 
     - 
     - 887.8 x 443.9 um
   * - `top-route-2`_
     - top
     - GDS, sign-off without DRC and LVS
     - -27.6 (sign-off)
     - -41.4
     - -113.5
     - 0
     - 1 router marker
     - 887.8 x 443.9 um
   * - `top-drc-1`_
     - top
     - the command's DRC alone; own DRC stand-in
     - 
     - 
     - 
     - 
     - killed at 44 GiB; stand-in passes
     - 
   * - `top-route-3`_
     - top
     - GDS, sign-off without DRC and LVS
     - -79.6 (sign-off)
     - -4,152
     - -94.4
     - 0
     - 0 router markers
     - 887.8 x 443.9 um, IR 2.03%
   * - `top-eco-1`_
     - top
     - timing ECO on top-route-3 (not adopted)
     - -319.1 (sign-off)
     - -4,682
     - -27.1
     - 0
     - 0 router markers
     - 
   * - `slice-route-3`_
     - slice
     - GDS, whole sign-off
     - -29.9 (sign-off)
     - -1,738
     - -44.1
     - 0
     - pass
     - 109,450 cells at synthesis, IR 0.24%
   * - `slice-route-4`_
     - slice
     - GDS, whole sign-off
     - -29.9 (sign-off)
     - -1,738
     - -44.1
     - 0
     - pass
     - rebuilt on a new machine; every figure as slice-route-3
   * - `encoder-eco-2`_
     - encoder
     - GDS, ECO, whole sign-off
     - +4.4 (sign-off)
     - 0
     - +2.1
     - 0
     - pass
     - rebuilt on a new machine; every figure as encoder-eco-1
   * - `top-route-4`_
     - top
     - GDS, ECO, sign-off without DRC and LVS
     - -72.3 (sign-off)
     - -221
     - -17.0
     - 0
     - not run
     - channel feeds; built on the slice's tree-stage abstract, wires overlap
       the slices' edges (S22)
   * - `slice-cts-3`_
     - slice
     - clock tree (four settings)
     - -16.2
     - 
     - -3.2
     - 
     - 
     - tree's long wires split (S21): hold at FF from -45.7 ps
   * - `slice-route-5`_
     - slice
     - GDS, whole sign-off
     - -21.8 (sign-off)
     - 
     - -5.6
     - 0
     - pass
     - tree's long nets split (S21): clock slew 35.3 ps, port skew 24.4 ps
   * - `top-route-5`_
     - top
     - GDS, sign-off without DRC and LVS, no ECO
     - -46.0 (sign-off)
     - -720
     - -50.8
     - 0
     - not run
     - on the routed partitions' views: macros pass (S22); first ECO not
       adopted (2,027 nets left unrouted, 22 loops)
   * - `top-eco-2`_
     - top
     - ECO, routing repair, GDS, sign-off without DRC and LVS, flat timing
     - -10.3 (sign-off)
     - -26.8
     - +6.9
     - 0
     - not run
     - partitions' clocks balanced, scan_in multicycle in func (S24), ring
       outputs fed (S23); every net routed again after the ECO
   * - `top-drc-2`_
     - top
     - the command's DRC and LVS alone, signoff 1.6d
     - 
     - 
     - 
     - 
     - DRC and LVS pass; memory 7 to 22 GiB
     - 
   * - `top-eco-3`_
     - top
     - ECO on the corrected views, GDS, sign-off stopped after its timing
     - -147.3 (sign-off)
     - -1984
     - +8.6
     - 0
     - 1 short
     - not adopted: slew repair used barred HB1xp67 cells; the second
       ECO's top, judged again on the corrected views: setup -36.2,
       output setup -10.3, hold met
   * - `view-derate-1`_
     - slice, encoder
     - timing views with the derates in their setup and hold arcs
     - 
     - 
     - 
     - 
     - 
     - the views' constraint arcs were about 30 ps optimistic at SS (S26);
       corrected for every corner
   * - `top-eco-4`_
     - top
     - ECO with the cell bars set, routing repair tried twice, GDS, timing
       of its own
     - -12.4 (sign-off)
     - -19.8
     - +7.0
     - 0
     - 1 short
     - not adopted: output setup and hold met, slew 5 pins; the short left
       by its route, the repair ran with the fill in place (S28)
   * - `top-signoff-2`_
     - top
     - whole sign-off run of the top of record (top-eco-2), recorded
     - -36.2
     - -718.4
     - +6.9
     - 0
     - DRC, LVS and routing pass
     - 25 checks pass; open: slack, clocks, electrical, levels

   * - `top-eco-5`_
     - top
     - ECO from the fourth ECO's top: clock trim of a late gated branch,
       every signal net routed again
     - -18.2 (sign-off)
     - -42.7
     - +8.5
     - 0
     - 0 markers
     - adopted (top-signoff-3): port skew, output setup and hold met, slew
       2 pins; the full route lengthened the request chain to slice 2
   * - `top-eco-6`_
     - top
     - ECO from the fifth: three request registers one clock level up,
       13 cells resized, 2 slew drivers upsized
     - +10.5 (estimate)
     - 0
     - +9.1
     - 
     - 139 (stopped)
     - not adopted: its detailed route stopped at 139 M1/M2 spacing
       violations after reading the routed top back (S28)
   * - `top-signoff-3`_
     - top
     - whole sign-off run of the fifth ECO's top, recorded
     - -18.2
     - -42.7
     - +8.5
     - 0
     - DRC, LVS and routing pass
     - SIGNOFF OPEN, 26 checks pass; open: slack, electrical, levels
   * - `synth-gates-1`_
     - slice, encoder
     - synthesis trials for the cell bars
     - 
     - 
     - 
     - 
     - 
     - with gates for enables of 32 flops or more: slice 69,482 cells
       (bar 72,000), encoder 48,749 (bar 60,000), from 99,542 and 62,377
   * - `encoder-gated-1`_
     - encoder
     - route, whole sign-off run, recorded
     - -24.4
     - -85.5
     - -0.3
     - 0
     - 0, DRC and LVS pass
     - 48,749 cells (size passes), 56 inferred gates; 27 checks pass; open:
       slack, electrical (4 pins at 323 ps)
   * - `slice-gated-1`_
     - slice
     - route, whole sign-off run, recorded
     - -30.7
     - 
     - -20.9
     - 0
     - 0, DRC and LVS pass
     - 69,482 cells (size passes), 139 inferred gates; 23 checks pass; open:
       slack, clocks (89.7 ps), electrical (bank gate outputs unbuffered)
   * - `encoder-scan-1`_
     - encoder
     - route, whole sign-off runs, recorded
     - +10.5
     - 
     - +7.7
     - 0
     - 0, DRC and LVS pass
     - SIGNOFF PASS, 27 checks; scan_en timed in shift mode; second route
       with a 20% slew margin after global routing

   * - `slice-wake-1`_
     - slice
     - route, part of the sign-off checks
     - -66.1
     - -386
     - -31.4
     - 0
     - 0
     - 71,762 cells (size passes); slew over at 112 pins; clocks: port
       skew 57.9 ps, clock slew 63.4 ps at TT; SRAM clock alignment and the
       wake register (S33, S34)
   * - `top-grt-2`_
     - top
     - global route
     - -1.3
     - 
     - -151.9
     - 0
     - 
     - 6,591 cells at the top; on the views of encoder-scan-1 and
       slice-wake-1; hold misses at the request gate's branch and the ring
       station's clocks; the second tree feeds tree nets through the
       channels (ring clock met, request branch -97.2 ps); not routed
   * - `slice-eco-1`_
     - slice
     - ECO on slice-wake-1
     - +1.0 (ECO session)
     - 0.0
     - -11.0 (ECO session)
     - 
     - 
     - slew split, clock fixes and delay, 123 hold buffers, 23 hold window
       buffers; incremental route stopped twice (DRT-1231); full signal
       route stalled at about 1,080 violations and was stopped; not routed
   * - `bench-4`_
     - top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - window-fill bank order; the throughput run's bursty events start
       narrow and fail on the former order; 2 of 10,000 narrow-first events
       still lose a cycle
   * - `top-cts-s39`_
     - top
     - tree stage (trial)
     - 
     - 
     - -84.8 (request input)
     - 
     - 
     - clock gates moved onto the register tree (``gate_tree.tcl``):
       balanced within 16 ps, hold barely moved; an input path gets no
       reconvergence credit; left off
   * - `slice-fetch-1`_
     - slice
     - sign-off
     - -46.7
     - 
     - -48.2
     - 0
     - 0
     - 71,346 cells; whole sign-off run: 24 checks pass, slack and clocks
       open (port skew 71.4 ps, clock slew 150.1 ps); pin register move
       tried at global route and not kept
   * - `bench-5`_
     - top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - request queue of eleven entries; bursty events from their own
       state, seeds 50 and 47 fail the two former RTLs; 100,000
       narrow-first events lose no cycle, one reads a latency of 15
   * - `slice-queue-1`_
     - slice
     - sign-off
     - -51.5
     - -475.7
     - -0.06
     - 0
     - 0
     - 71,124 cells; whole sign-off run: 25 checks pass, slack (write link
       to the bank SRAMs) and clock slew (63.6 ps) open; port skew and
       input hold met
   * - `top-queue-1`_
     - top
     - detailed route
     - -123.0
     - -18,240
     - -55.9
     - 0
     - 0
     - on slice-queue-1's views; part sign-off run (slack, clocks,
       electrical): request inputs' hold met (+1.3 ps FF), encoder sample
       pins' hold, gather and output setup, two slews open; an ECO trial
       before its route read -55.9 / -30.7 ps
   * - `slice-eco-2`_
     - slice
     - ECO, sign-off
     - -210.7
     - -31,610
     - -115.4
     - 0
     - 0
     - hold buffers off (setup -51.5 to -15.0 ps on sign-off's parasitics),
       every net routed again without the stage's repairs: worse than
       slice-queue-1, not kept (SIGNOFF FAIL, electrical)
.. _first-synthesis: first-synthesis.rst
.. _encoder-place-1: encoder-place.rst
.. _encoder-place-2: encoder-place.rst
.. _slice-place-1: slice-place-1.rst
.. _bench-1: bench-1.rst
.. _bench-2: bench-2.rst
.. _bench-3: bench-3.rst
.. _top-grt-1: top-grt-1.rst
.. _slice-place-2: slice-place-2.rst
.. _partitions-place-3: partitions-place-3.rst
.. _encoder-cts-1: encoder-cts-1.rst
.. _slice-cts-1: slice-cts-1.rst
.. _encoder-route-1: encoder-route-1.rst
.. _top-early-1: top-early-1.rst
.. _encoder-route-2: encoder-route-2.rst
.. _signoff-encoder-1: signoff-encoder-1.rst
.. _slice-route-1: slice-route-1.rst
.. _slice-cts-2: slice-cts-2.rst
.. _slice-route-2: slice-route-2.rst
.. _encoder-eco-1: encoder-eco-1.rst
.. _top-place-1: top-place-1.rst
.. _top-route-1: top-route-1.rst
.. _top-signoff-1: top-signoff-1.rst
.. _top-place-2: top-place-2.rst
.. _top-route-2: top-route-2.rst
.. _top-drc-1: top-drc-1.rst
.. _top-route-3: top-route-3.rst
.. _slice-route-3: slice-route-3.rst
.. _top-eco-1: top-eco-1.rst
.. _slice-route-4: slice-route-4.rst
.. _encoder-eco-2: encoder-eco-2.rst
.. _top-route-4: top-route-4.rst
.. _slice-cts-3: slice-cts-3.rst
.. _slice-route-5: slice-route-5.rst
.. _top-route-5: top-route-5.rst
.. _top-eco-2: top-eco-2.rst
.. _top-drc-2: top-drc-2.rst
.. _view-derate-1: view-derate-1.rst
.. _top-eco-3: top-eco-3.rst
.. _top-eco-4: top-eco-4.rst
.. _top-signoff-2: top-signoff-2.rst
.. _top-eco-5: top-eco-5.rst
.. _top-eco-6: top-eco-6.rst
.. _top-signoff-3: top-signoff-3.rst
.. _synth-gates-1: synth-gates-1.rst
.. _encoder-gated-1: encoder-gated-1.rst
.. _slice-gated-1: slice-gated-1.rst
.. _encoder-scan-1: encoder-scan-1.rst
.. _slice-wake-1: slice-wake-1.rst
.. _top-grt-2: top-grt-2.rst
.. _slice-eco-1: slice-eco-1.rst
.. _bench-4: bench-4.rst
.. _top-cts-s39: top-cts-s39.rst
.. _slice-fetch-1: slice-fetch-1.rst
.. _bench-5: bench-5.rst
.. _slice-queue-1: slice-queue-1.rst
.. _top-queue-1: top-queue-1.rst
.. _slice-eco-2: slice-eco-2.rst
