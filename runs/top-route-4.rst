Top with signal feeds through the channels, on this session's partitions
=========================================================================

The build folder of the earlier sessions was gone, so the top was built
again, on the partitions rebuilt in this session (runs/slice-route-4.rst,
runs/encoder-eco-2.rst). To start it while the slice was still being routed,
its placement, tree and global route used the slice's views of its clock tree
stage (``make -f flow/Makefile.top views-slice VIEW_STAGE=4_cts``) and the
encoder's routed views; the routed slice's views replaced them before the ECO
and sign-off (see "Views" below). Placement and global route ran at 4
threads (``make -f flow/Makefile.top grt-top``), detailed routing and the
finish at 10.

The change of this run is ``flow/cfs_top/channel_feed.tcl`` (review row S20):
after global placement, each sink whose straight route from its driver would
cross a partition gets a chain of buffers along the shortest path through the
channels, one BUFx4 every 60 um. It took five global placements to get right;
each attempt was judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Attempt
     - Chains
     - Global route
   * - 1
     - every net whose two L-shaped routes both cross a partition: 1,734
       chains, 5,291 buffers
     - 2,832 overflows after 30 iterations: about 130 chains (the encoder's
       outputs to the east region) ran along the middle channel between
       slices 0 and 2
   * - 2
     - only nets between a slice's pins and the top's cells or ports: 695
       chains, 1,841 buffers
     - no overflow, 901,717 um; but the chains ended at the first of the
       timing-driven placer's own buffers, so slice 2's ``ga_data[160]`` still
       went round slice 3 through five more buffers and 400 um of wire
       (-80 ps)
   * - 3
     - as 2, with the placer's buffers taken out by ``remove_buffers``
     - stopped at the tree: ``gate_balance.tcl`` gave a gate's second round of
       buffers names already in use (fixed)
   * - 4
     - 575 chains, 4,518 buffers
     - 2,405 overflows on two nets: slices 0 and 2 took ``scan_en`` from one
       buffer in the south edge channel, on the L that crosses slice 2; and
       ``remove_buffers``, given names, had stripped all 26,314 buffers of the
       top, the ports' among them (590 output ports at up to 650 ps of slew)
   * - 5
     - either L crossing a partition counts; the placer's 5,507 buffers (all
       but the 830 that drive ports) taken out by hand: 575 chains, 4,518
       buffers, 262 mm through the channels
     - no overflow, 881,505 um

Flow of attempt 5
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 575 chains, 4,518 buffers, 262 mm through the channels
   * - Clock tree
     - gated branches and partitions lined up with the free port registers
       (1,310.9 ps at SS on placement parasitics; the encoder's clk fed 446
       um through the channels by 10 buffers); setup -119.4 ps at
       ``u_encoder/scan_in[6]`` (21 endpoints); hold -33.6 ps with the 10 ps
       margin at ``u_request.request_valid`` (2,183 hold buffers)
   * - Global route
     - no overflow, 881,505 um; setup -165.9 ps at ``u_encoder/scan_in[6]``
       (26 endpoints); hold -42.5 ps with the margin at
       ``u_request.accepted`` (307 hold buffers)
   * - Detailed route
     - 3,575, 395, 242, 11, 5, 5 violations, then 0; 38 minutes at 10
       threads, 33.9 GB
   * - Finish
     - the flow's own static drop 1.31% VDD, 1.33% VSS

Views
-----

The slice's views of its clock tree stage give a clock insertion 75 ps over
those of the routed slice at SS (mean of the clock tree path values, 623.9
against 548.3 ps; 40 ps was the figure that the sign-off manual gives for
such views). Before the ECO, the routed slice's views and the encoder's views
after its ECO were copied into ``build/flow/cfs_top/views``, and
``signoff run signoff/cfs_top.toml --only parasitics`` extracted the routed
top for it.

ECO
---

``make -f flow/Makefile.top eco-top ECO_SIGNOFF_DIR=build/signoff/eco
ECO_HOLD_MARGIN=10 ECO_REPAIR_DESIGN=1`` (partition clock balance on, 10
threads). On the extracted parasitics, before any change: setup -78.8 ps,
hold -66.2 ps (SS and FF loaded). The partition balance, aimed at the mean of
all the top's registers (1,176.4 ps at SS), found the encoder 101 ps late and
moved its clock feed one tree level up (then +8.4 ps); slices 0 and 2 stood at
+10 ps and slices 1 and 3 at +27 ps, which it cannot mend, since it takes out
only the tree builder's delay buffers and not the feed's own. The first try
stopped at the placement check: the encoder's rebuilt feed kept its buffers'
names, and the ECO locked cells by name and master (fixed: by place too). Its
repair reached setup -45.1 ps (``u_encoder/scan_in[7]``) and hold -14.7 ps
(``u_request.accepted``) before it stopped.

The second try, with cells locked only where their place is unchanged, gave
the same repair (60 buffers from the slew repair in 67 nets, 108 cells
resized, 431 hold buffers; ECO repaired: setup -45.1 ps, hold -14.7 ps on its
own view), legalized the rebuilt feed, and routed 2,543 nets again (5,486,
316, 251, 7, 2, 2 violations, then 0). Fill, the final report and the GDS
followed (``make -f flow/Makefile.top eco-top``, 62 minutes in all).

Sign-off
--------

``signoff run signoff/cfs_top.toml -j 10 --only`` every check but ``drc``
and ``lvs``, on the top after the ECO:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - top-route-3
     - This run
   * - Setup, func, SS
     - -79.6 ps, 177 endpoints, TNS -4.15 ns (slice 2's ``ga_data`` to the
       gather registers)
     - -72.3 ps, 8 endpoints, TNS -0.22 ns: ``scan_in`` ports to the
       partitions' ``scan_in`` pins (func mode); the gather paths meet
   * - Hold
     - -72.4 ps at SS, -67.6 ps at TT (encoder's sample pins), -94.4 ps at
       FF (ring station)
     - -17.0 ps at SS (slice 1's ``ga_data`` to the gather registers, 39
       endpoints), -6.7 ps at TT, -15.4 ps at FF (``req_valid`` to
       ``u_request.accepted``, 134 endpoints)
   * - Port skew
     - 96.2 ps at SS, 2 of 1,043 over
     - 48.0 ps at SS, 58.8 ps at TT, 63.6 ps at FF, 1 of 1,044 over
       (``u_gather.slice_part[3].gather_data[24]``)
   * - Clock slew at TT
     - 220.3 ps, 127 pins over
     - 208.1 ps at ``u_registers.top_station.mirror[9]``, 131 pins over
   * - Slew
     - 27 pins, worst 973 ps at ``u_slice2/rq_steps[30]``
     - 20 pins at SS, worst 825 ps at ``wire28649/A``, then the
       ``ring_out_data`` ports (659 ps)
   * - macros
     - pass
     - FAIL: 10 differences between the slice abstract in the database (the
       clock tree stage's) and the routed slice's (review row S22)
   * - IR drop
     - 2.03%
     - pass (figure in the table below)

Verdict SIGNOFF FAIL: 22 checks pass (routing, IR drop 1.96%, power 209.5 mW,
structure, rtl, equiv, bench, gatesim, mutants, crossings and the rest);
``macros`` fails; slack, clocks, electrical, levels and record stand open;
DRC and LVS were not run (the command's DRC step does not fit in this
machine's memory on the top, review row S16).

The abstract mismatch (S22)
---------------------------

The macros check found the database's slice abstract, from the clock tree
stage, different from the routed slice's on 10 layers: its obstructions end
at 204.143 um of the slice's 205.2 um height, the routed slice's at 204.755
um. A KLayout count on the merged GDS (the top cell's own shapes, on M2 to
M6, inside the slices' outlines, against the slices' shapes) found overlaps
at the slices' outer edges: 107 on M2, 132 on M3 and 25 on M4 (1.2 um2 in
all) in slice 1's north band, and tens of small ones along the south row's
south edges. Shapes of the top's nets on top of a slice's rails or wires are
shorts unless they are that slice's own pins, and on M2 and M3 there are no
slice pins, so most of them are probable shorts. The own windowed DRC run on
four windows in slice 1's north band passed (no marker outside the baseline),
as it would: an overlap on one layer is one shape to a DRC deck. Only the
command's LVS would judge them, and it cannot run on the top here. This top
is therefore not a layout for hand-off; the next top must be built on the
routed slice's views (``make -f flow/Makefile.top views finish-top`` after the
slice, as ``make signoff`` does).

Flat timing
-----------

``make flat-timing`` on the three levels' sign-off netlists and parasitics
(this run's top, slice-route-4, encoder-eco-2), 30 minutes; result MISS
(24 miss rows). From ``build/flat/summary.txt``:

::

    Mode   Corner Parasitics  Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing Result
    func   slow   spef            -83.4      -8743.7      902      -33.3      -1135.0       67 MISS
    func   fast   spef            128.6          0.0        0      -27.3      -2502.9      193 MISS
    shift  slow   spef           5296.5          0.0        0        1.2          0.0        0 met
    shift  fast   spef           5452.5          0.0        0      -23.9        -69.3        4 MISS

The worst setup is across the encoder's inputs (-83.4 ps) and slice 2's
(-59.6 ps); the partitions' registers spread over 51 to 197 ps of clock
arrival against the 30 ps limit (the third top: setup -93.8 ps, hold -30.3
ps at SS and -94.4 ps at FF, spreads 75 to 301 ps).

Not done in this session
------------------------

- The top's DRC through the sign-off command was started alone once more
  (``--only drc``, own ``--out``) and stopped by hand after 22 minutes, before
  its DRC step began (it was still in its routing preparation, at 8 to 12 GB),
  since the session was ending; so the ``tool:`` rows were not tried again in
  full.
- The ECO's partition balance cannot take out the feed's own delay buffers,
  so slices 1 and 3 stayed 27 ps late against the top's mean.
