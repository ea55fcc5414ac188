Second ECO of the fifth top
===========================

The fifth top (runs/top-route-5.rst) was routed on the views of slice-route-4
and encoder-eco-2, and its tree was balanced to those views' insertion
delays. On the sign-off parasitics the encoder's registers stood 85 ps and
the slices' 21 to 32 ps after the top's port registers, which gave hold
misses of up to -50.8 ps at the encoder's sample inputs. Its first ECO was not
adopted (2,027 nets left unrouted, 22 loops). This ECO runs the fixed scripts
on the same database:

``make -f flow/Makefile.top eco-top ECO_SIGNOFF_DIR=build/signoff/eco
ECO_HOLD_MARGIN=10 ECO_REPAIR_DESIGN=1 ECO_ABSTRACT_OLD="build/flow/views_r4/cfs_slice.lef
build/flow/cfs_top/views/cfs_encoder.lef" TOP_CORES=10``

with the parasitics that ``signoff run signoff/cfs_top.toml --only
parasitics`` extracted from the routed top.

Changes since the first ECO
---------------------------

- ``scan_in`` in func mode. Balancing the encoder takes 85 ps from the setup
  of the scan link ``scan_in[6]`` to the encoder's first scan flop, which
  already missed by 37.9 ps, so the first ECO ended at -122.7 ps. In func
  mode ``scan_en`` is 0 and no flop takes its SI input, so ``func.sdc`` now
  checks the setup of paths from ``scan_in[7:0]`` one period later and keeps
  their hold check (review row S24). The bench drives random words on
  ``scan_in`` while ``scan_en`` is low and checks every output against the
  model. A sign-off run of ``crossings``, ``exceptions``, ``constrained``,
  ``sdc`` and ``slack`` on the routed top with this SDC passed the first
  four (``build/signoff/probe_mcp``), so the input stays synchronous, unlike
  with the false path tried in top-route-5.
- ``eco.tcl`` reads the level's constraints again (``ECO_SDC``), since the
  routed database's SDC predates the change above.
- ``eco.tcl`` puts a buffer halfway between a flop and a clock driver more
  than 100 um away (``ECO_CLOCK_SINK_UM``): one flop,
  ``u_registers.ring_in_ready``, 204.5 um from ``wire28346`` (317 ps of clock
  slew at TT on top-route-5).
- The fixes of top-route-5: the port feeds keep each port on its own net,
  and every net whose wires are removed is given to the incremental global
  route.

A first try with the partition balance off (keeping the encoder late, so
that ``scan_in`` kept its setup) was stopped during its detailed route: its
hold repair could not go below -22.1 ps at ``smp_data[106]`` (254 buffers),
since each buffer at FF costs about twice as much setup at SS.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (TNS)
     - Hold WNS
   * - Routed top, constraints read again
     - -46.0 ps (-660.5 ps)
     - -50.8 ps
   * - Partition balance: delay buffers taken out above every partition, 3
       added above the encoder; encoder -11.1 ps, slices -9.2 to +2.1 ps from
       the port registers' mean (994.1 ps at SS)
     - -63.7 ps (-795.0 ps)
     - -26.6 ps
   * - Clock sink buffer (1), port feeds (23 nets, 56 buffers), slew repair
       (64 buffers)
     - -63.7 ps
     - -26.6 ps
   * - Setup repair (108 cells resized), hold repair (63 buffers)
     - +5.1 ps (0)
     - +10.0 ps (with the 10 ps margin)

The flow's estimates here use the sign-off command's extracted parasitics for
unchanged nets. 2,426 nets were routed again, the 10 that the slice's new
abstract reaches among them (``abstract_conflicts.py``). Detailed routing
went 4,693, 176, 168, 166 (14 iterations), 105, 96 ... 23, 31, 11 and ended
after 52 iterations and 47 minutes at 10 threads (35.8 GB) with 11 markers,
as in the first ECO and at the same places: three shorts and end-of-line and
cut spacing markers between channel-feed nets in the south edge channel at x
= 348 to 389 um, y = 6 to 8 um, and one short on M2 in the middle channel.
Every net in them had been routed by the fifth top's own detailed route and
came through the DEF round trip without guides, so the router could not move
them.

Routing repair
--------------

``flow/common/route_fix.tcl`` (new, ``make -f flow/Makefile.top
route-fix-top``, now also the last step of ``eco-top``) reads the router's
markers, gives every net with a wire segment, via or pin within 1 um of one
(173 nets) to the incremental global route and routes them again.
Its detailed route went 129, 127, 124 (14 iterations), 17, 16, 6, 1 and then 0
violations, after 38 iterations and 46 minutes at 10 threads (37.9 GB at its peak).
So the markers came from nets that the router could not move, and a margin of
1 um around them was enough room.

Nets left unrouted
------------------

The sign-off run on the finished result (every check but DRC and LVS) was
stopped after its first results: ``parasitics`` failed, with 2,226 of 19,349
nets without parasitics (``req_data[100]``, ``_0011_`` ...). A count on the
databases found 2,055 nets without wires after the ECO and 2,226 after the
repair, none of them with guides: only the 377 nets whose pins had changed
got guides from the incremental global route. Taking one pin off and putting
it back, the first ECO's fix, marks no net for it. So the ECO and this repair
removed the wires of every net they touched, and the detailed router routed
only the guided ones; it reports no marker for a net it does not route.

``route_fix.tcl`` now also takes every net without wires, runs a full global
route and keeps its guides on the nets to route only; every other net keeps
its wires and no guides, so the router takes it as it stands. ``eco.tcl``
does the same after its incremental global route. The repair was run again on
the repaired database (``ROUTE_FIX_REPORT`` naming its own empty report).

Its detailed route went 8,949, 315, 262, 144, 138 (11 iterations), 33, 27,
26, 37, 32, 21, 10 and then 0 violations, after 50 iterations and 52 minutes
at 10 threads (38.2 GB at its peak); every one of the 2,226 nets was routed
(``Route fix: 0 of 2226 nets still without wires``). The flow's finish and
GDS steps then took 17 minutes.

Sign-off
--------

``signoff run signoff/cfs_top.toml -j 8 --only`` every check but ``drc`` and
``lvs`` (30 minutes, the routing check the longest):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - top-route-5 (no ECO)
     - This run
   * - Setup, func, SS
     - -46.0 ps, 60 endpoints; ``scan_in[6]`` to the encoder -37.9 ps
     - -6.5 ps, 4 endpoints (``u_request.rq_steps[67]`` to
       ``u_slice2/rq_steps[3]``); output setup -10.3 ps, 3 endpoints
       (``out_data[161]``)
   * - Hold SS / TT / FF, both modes
     - -48.3 / -50.8 / -47.4 ps
     - +12.6 / +16.4 / +6.9 ps
   * - Clock slew at TT
     - 317.4 ps at one pin
     - 32.6 ps at most
   * - Port skew
     - pass
     - 47.32 ps at FF against 47.15 ps, one register
       (``u_gather.slice_part[3].gather_data[11]``)
   * - Slew at SS
     - 764 ps at ``ring_out_data[1]``, 20 pins
     - 352.6 ps at ``wire27997/A``, 5 pins (middle-channel wire buffers; the
       ring outputs pass)
   * - routing
     - 11 markers at the slices' new edges
     - pass (the pending row is now stale and removed)
   * - grid, power, ir
     - grid failed (fill off the supplies); power and ir could not run
     - pass: power 209.4 mW (typical, workload, 100% of 46,690 pins
       annotated), static drop 1.96% VDD and 1.85% VSS
   * - structure, equiv, rtl, crossings, parasitics, gatesim, mutants, bench,
       coverage, placement, macros, corners, sdc, constrained, exceptions
     - pass
     - pass

Verdict: SIGNOFF FAIL (22 passed; failed: routing, only for its stale pending
row; open: slack, clocks, electrical, levels, record; DRC and LVS not run).

The ECO met setup on its own estimate with a 5 ps margin and missed by 6.5
ps at sign-off: the nets that were routed again from scratch (2,426) now
carry their routed parasitics, which the repair had only estimated. The
misses left are small enough for a further round of the same ECO, which has
not been run.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and parasitics of this top, the
slice of slice-route-5 and the encoder of encoder-eco-2 (4 sessions, 28
minutes):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - -48.7 ps (492 endpoints)
     - +12.6 ps
   * - func, fast
     - +190.9 ps
     - -4.0 ps (3 endpoints)
   * - shift, slow
     - +5,301 ps
     - +22.2 ps
   * - shift, fast
     - +5,485 ps
     - -7.0 ps (3 endpoints)

The flat func-slow misses are the sample outputs, whose budget the flat
session counts from its own mean arrival over every register (an encoder
register at 1,011 ps, against 957 ps at the top's port registers), and the
request inputs of slices 0 and 2 (-44.5 and -47.3 ps). The slice's timing
view gives those inputs -6.5 ps, so it is about 40 ps optimistic at its input
pins; that has not been traced. The partitions' clock arrival spreads are 75
to 172 ps against 30 ps (top-route-4: setup -83.4 ps, hold -33.3 ps, spreads
51 to 197 ps).

Project targets
---------------

``make targets`` on the final databases of this top, slice-route-5 and
encoder-eco-2 (28 minutes) passed every check: utilization 49.23% (slice) and
55.23% (encoder), channels at most 12.000 um, SLVT 3.78% of the design's
cells, static drop of the top plus the worst partition 2.221% VDD and 2.148%
VSS, and idle power:

.. list-table::
   :header-rows: 1

   * - Level
     - Idle
     - Full load
     - Idle / load
   * - slice (u_slice0, for each of the four)
     - 1.512 mW
     - 43.370 mW
     - 3.49%
   * - encoder
     - 1.785 mW
     - 27.136 mW
     - 6.58%
   * - top's own cells
     - 2.460 mW
     - 12.967 mW
     - 18.97%
   * - design
     - 10.293 mW
     - 213.583 mW
     - 4.82% (limit 15%)

The top's power could not be read before: the power engine carries no
activity through a clock-to-output arc, so every cell that only a partition
or an SRAM drives kept none of the trace's activity (74% of the top's pins
covered). ``scripts/targets.sh`` now reads the macros' models without those
arcs, with the full models' slews put back and compared pin by pin (every
level now reads 100% coverage), and builds the bench without Verilator's gate
pass, which stopped on the top's netlist with an internal error. The top's
own cells are mostly clock distribution in the idle window (about 73% of its
idle power).

Scan flush
----------

``make scan-flush-top`` on this top's final netlist with the partitions'
(71 minutes in Icarus beside the DRC run): all 9 chains (9,888 to 9,894 flops
on ``clk``, 796 on ``ring_clk``) shifted 256 bits with 0 wrong. The top's
build folder took the placement logs of the run that placed it (cfs_top5),
which hold the scan segment lines that the script reads.

Not done
--------

DRC and LVS were not run (``tool:`` rows; the command's DRC step does not fit
in this machine's memory beside anything else). The slice's ECO was not run,
so the slice still misses by -21.8 ps and -5.6 ps.
