Top on the routed partitions' views, with its tree's long wires split
=====================================================================

The fourth top (runs/top-route-4.rst) was placed and routed on the slice's
abstract of its clock tree stage, and its wires overlapped the routed slices'
shapes (review row S22). This top was built again from synthesis on the
routed views of slice-route-4 and encoder-eco-2
(``make -f flow/Makefile.top route-top TOP_CORES=8``), and it takes in the
slice of run slice-route-5 in its ECO.

Two placements, one tree
------------------------

Synthesis, floorplan and placement ran once (8 threads); the placement is the
same as the fourth top's in every setting (channel feeds, SKIP_BUFFER_REMOVAL).
The first tree and global route of it (top5) were routed in detail up to the
first optimization iteration and then stopped, once the second tree (top6)
had been judged at global route: its own tree settings are the change of this
run.

Read off the fourth top's routed database, the ring clock reached the ring
station's registers through level-4 nets of 150 to 230 um and leaf nets of
126 to 138 um that the ECO's slew repair had buffered (131 clock pins over
60 ps at sign-off, 208 ps at ``u_registers.top_station.mirror[9]``). The top
now builds its tree with buffers every 60 um on the tree's segments
(``CTS_BUF_DISTANCE = 60``) and with ``flow/common/clock_split.tcl`` after
``trunk_registers.tcl`` (``CLOCK_NET_SPLIT = 80``): 22 nets split, 73 buffers.
At global route, the clock nets with five sinks or more spread over at most
185 um (205 um before), and the long nets now drive a few split buffers
instead of up to 18 leaf buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - top5 (the fourth top's tree settings)
     - top6 (this run)
   * - Clock tree
     - 
     - 2,397 hold buffers; setup -192.7 ps at ``u_encoder/scan_in[6]``
       (func-mode scan link, flow constraints of before the change below),
       hold -8.3 ps with the 10 ps margin
   * - Global route
     - no overflow, 874,584 um; setup -196.5 ps, hold -10.7 ps with the
       margin (303 hold buffers)
     - no overflow, 874,473 um; setup -196.7 ps, hold -12.1 ps with the
       margin (353 hold buffers); 7.7 minutes
   * - Detailed route
     - stopped in its first optimization iteration
     - 4,031, 444, 311, 25, 9 ... 1 (36 iterations), then 0 violations;
       44.9 minutes at 10 threads, 34.1 GB
   * - Finish
     - 
     - the flow's own static drop 1.28% (8.0 mV) VDD

The slice's new abstract
------------------------

The slice was routed again while this top was routed (runs/slice-route-5.rst),
and its views were written one corner a session. Its timing views replaced
the earlier ones before the ECO, but its LEF differs: every obstruction now
reaches 204.803 um of the slice's 205.2 um height, against 204.755 um in the
LEF that this top was placed and routed on. ``flow/cfs_top/abstract_refresh.tcl``
writes the routed top as DEF and reads it back with the new LEFs (all 19,172
nets keep their wires), and ``flow/cfs_top/abstract_conflicts.py`` lists the
top nets that have a wire within 80 nm of the parts of the new obstructions
that the old ones did not cover: 10 nets, at slices 0, 1 and 3 on M2 to M5.
Seen on the fourth top's DEF, the same script lists 98 nets against the old
tree-stage abstract and none when both LEFs are the same.

First ECO: not adopted
----------------------

``make -f flow/Makefile.top eco-top ECO_SIGNOFF_DIR=build/signoff/eco
ECO_HOLD_MARGIN=10 ECO_REPAIR_DESIGN=1 ECO_ABSTRACT_OLD=...`` at 10 threads,
on the sign-off command's parasitics of the routed top
(``--only parasitics``, 2 minutes):

- before: setup -46.0 ps, hold -52.5 ps (flow constraints, scan links
  included);
- partition balance, aimed at the mean of the top's registers (994.2 ps at
  SS): the encoder stood 84.9 ps late and the slices 20.8 to 32.1 ps late
  (the new slice's views give more insertion than the old); delay buffers
  were taken out, the balance's own among them (new in this session), and
  all five partitions ended within -11.1 to +2.1 ps; setup -122.7 ps, hold
  -26.6 ps after it;
- port feeds (``flow/cfs_top/port_feed.tcl``, new): 23 port nets whose far
  end saw over 200 ps of slew, 56 buffers; slew repair 64 buffers in 65
  nets; setup and hold repair: setup -122.7 ps (TNS -291 ps), hold +10.0 ps
  with the margin;
- 2,398 nets to route again; detailed routing went 4,887, 176, 168, 166
  (14 iterations), 105 ... 31, 11, and ended after 57 iterations and 63
  minutes (36.6 GB) with 11 markers: 3 shorts and end-of-line and cut
  spacing markers between channel-feed nets in the south edge channel at x
  = 348 to 389 um (where the ring outputs' port feeds were added) and one in
  the middle channel.

A sign-off run on it (every check but DRC and LVS, stopped once these were
read) found two faults of the ECO itself, both fixed in the flow since:

- ``structure``: 22 combinational loops and 22 nets with drivers that fight,
  and ``equiv``/``rtl``: 18 outputs differ. The port feed had moved each port
  to a new net while the port's old net, which carries the port's name, kept
  its driver; the netlist writes a net of the port's name as the port, so
  both drove it. The port now keeps its net and the driver moves
  (``port_feed.tcl``; checked on the fourth top's database with every long
  port net chained: 451 nets, no net with two drivers).
- ``parasitics``: 2,027 of 19,349 nets had no parasitics: they were not
  routed. The DEF round trip drops the global route's guides (0 of 2,001
  nets sampled have guides, against all of them before), and the ECO gave
  the incremental global route only the nets whose pins changed; the
  detailed router left the others, whose wires had been removed, unrouted.
  ``eco.tcl`` now takes one pin of each such net off and puts it back, so
  that the incremental global route takes it. Not yet run.

The run also showed that sign-off counts an input whose setup is false as an
asynchronous crossing (``crossings``: 9 unlisted crossings from ``scan_in``),
so the setup false path on ``scan_in`` in func mode, added in this session,
was taken out again; the bench keeps driving random words on ``scan_in``
while ``scan_en`` is low. Hold after this ECO was -38.8 ps at SS at slice 3's
``ga_data`` to the gather registers, and slew 352 ps at most at 5 pins
(825 ps at 20 pins on the fourth top).

The ECO's database is kept in ``build/flow/cfs_top_eco``; the top that the
README describes is the routed top without the ECO (below).

The routed top without an ECO
-----------------------------

The ECO's input database (the routed top read back with the new slice
abstract; the 10 nets near the new obstructions not routed again) was
finished by the flow's fill, report and GDS steps (``do-finish do-gds``, 25
minutes) and judged by ``signoff run signoff/cfs_top.toml -j 6 --only`` every
check but ``drc`` and ``lvs``, while the slice's own sign-off ran beside it:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - top-route-4 (after its ECO)
     - This run (no ECO)
   * - macros
     - FAIL: 10 differences (tree-stage abstract, S22)
     - pass (11 items); only the pending row left, now removed
   * - Setup, func, SS
     - -72.3 ps, 8 scan links
     - -46.0 ps, 60 endpoints (``u_slice0/ga_data[214]`` to the gather
       registers); scan link ``scan_in[6]`` to the encoder -37.9 ps
   * - Hold SS / TT / FF
     - -17.0 / -6.7 / -15.4 ps
     - -48.3 / -50.8 / -47.4 ps (``smp_data[162]`` to ``u_encoder``, 220
       endpoints at FF): the encoder stands 85 ps late, as the ECO's balance
       found, and no ECO repaired hold
   * - Port skew
     - 48.0 ps at SS, 1 register over
     - pass
   * - Clock slew at TT
     - 208.1 ps, 131 pins over 60 ps
     - 317.4 ps at one pin (``u_registers.ring_in_ready``), no other over
   * - Slew
     - 825 ps, 20 pins
     - 764 ps at ``ring_out_data[1]``, 20 pins at SS (no port feeds)
   * - grid
     - pass
     - FAIL: 1,304,224 supply pins of the fill on no net: the DEF round trip
       dropped the global connection rules, and the fill that the finish
       added stayed unconnected (``abstract_refresh.tcl`` now sets the rules
       again; ``supply_connect.tcl`` mends a finished database)
   * - power, ir
     - 209.5 mW, 1.96%
     - could not run: the slice's report was being rewritten by its own run
   * - structure, equiv, rtl, crossings, parasitics, gatesim, mutants,
       bench, coverage, placement, corners, sdc, constrained, exceptions
     - pass
     - pass

The routing check (43 minutes) found 11 markers, every one between a top net
and a slice's obstruction at the slices' new edges (slice 1's north edge at
y = 434 um, slice 3's at y = 12 um): metal spacing on M2 to M5 and two shorts
on M2 and M3, on ``chan_feed_2052_net``, ``chan_feed_498_net``,
``chan_feed_718_net``, ``chan_feed_75_net``, ``chan_feed_2677_net`` and
``net27501``, all among the 10 nets that ``abstract_conflicts.py`` listed and
that this database did not route again. So the list finds the nets that the
changed abstract reaches, and the ECO's routing of them is needed.

Verdict: SIGNOFF FAIL (18 passed; failed: macros, only for its stale pending
row, grid, routing, power and ir, the last two unable to run; open: slack,
clocks, electrical, levels, record; DRC and LVS not run).

After it, ``flow/cfs_top/supply_connect.tcl`` tied the fill's supply pins on
the finished database (0 left on no net; the layout and GDS are unchanged),
and ``signoff run signoff/cfs_top.toml --only grid,power,ir --out
build/signoff/top_supply`` judged it again: SIGNOFF PARTIAL with all three
passing: grid (0 supply pins on no net), power 209.4 mW (typical corner,
workload, 100% of 46,314 pins annotated) and static drop 1.96% VDD and 1.85%
VSS (limit 2.25%), at slice 0.
