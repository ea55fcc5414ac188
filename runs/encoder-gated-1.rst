Encoder with inferred clock gates, first pass
=============================================

Run on 2026-12-26 at commit "Partitions: infer clock gates for enables of 32
registers or more ..." with the legalizer fix of commit "Clock tree stage:
the legalizer after the tree's repair reaches 60 um ...". Built from
synthesis (``make -f flow/Makefile.partitions finish-encoder
PARTITION_CORES=6``; 83 minutes, detailed routing 19.5 GB peak) with
``CLOCK_GATE_MIN_FLOPS`` = 32 (runs/synth-gates-1.rst), the gate balance and
the port clock balance.

Stages
------

- Synthesis: 53,300 cells, 48,749 without buffers and ties, 56 inferred
  gates and the RTL's root gate, 11,469 flops. The outline follows the
  smaller cell area: die 97.1 x 192.2 um (was 103.7 x 205.7 um), 53.9% of the
  free core.
- Clock tree: the first try stopped after hold repair (3,567 buffers) with
  DPL-0036 on one buffer, ``hold10463`` on ``smp_data[172]``, which repair had
  put at (11.8, 87.4) um inside the SRAM ``transpose_1``, 33 um from the
  nearest free row; the legalizer's default reach is 27 um. With a reach of
  60 um (``flow/common/post_cts.tcl``) the stage passed. The gate balance
  read the gated branches from -91 to 0 ps against the free port registers'
  572.7 ps, put buffers ahead of the early gates and left them from -59 to
  +32 ps; setup after the tree -51.5 ps (``wl_data[21]``), hold met after
  3,567 hold buffers (1,573 in the ungated encoder).
- Global route: setup +0.3 ps and hold met in the flow's estimate.
- Detailed route: 19,840 violations after the first pass, 0 at the end.

Whole sign-off run
------------------

``signoff run signoff/cfs_encoder.toml -j 3 --record`` (22 minutes, beside
the slice's detailed route): SIGNOFF FAIL, 27 checks pass. The verdict is
FAIL and not OPEN only because the pending row ``cfs_encoder:size`` no longer
has anything failing under it: size now passes (48,749 cells against 60,000),
and the row is removed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Figure
     - Gated encoder
     - Ungated encoder (encoder-eco-2)
   * - Setup, SS
     - -24.4 ps (5 endpoints, ``transpose.read_data_1[38]`` to
       ``lane[0].packer.collect``)
     - +4.4 ps after its ECO
   * - Output setup, SS
     - -10.0 ps (3 endpoints, ``wl_data[34]``)
     - met after its ECO
   * - Hold
     - -0.3 ps at SS (``scan_in[2]`` to ``data_pin[191]``/SI, 1 endpoint),
       +3.8 ps TT, +1.2 ps FF
     - +14.2 / +9.2 / +2.1 ps
   * - Slew
     - 4 pins over, 323.0 ps against 320 ps
     - met
   * - Port skew, clock slew
     - 34.9 ps (bar 47.2), 48.9 ps (bar 60)
     - 26.8 ps, 46.9 ps
   * - Power (TT, workload)
     - 16.58 mW
     - 19.0 mW
   * - Static drop
     - 0.24% VDD, 0.21% VSS
     - 0.30%
   * - Cells (synthesis, without buffers and ties)
     - 48,749
     - 62,377

DRC, LVS, equivalence, gate-level simulation, crossings, clocks, routing,
grid and IR pass. The timing misses are of the size that the encoder's
scripted ECO mended before (encoder-eco-2); the slew misses go to its ECO's
slew step (``ENCODER_ECO_SETTINGS`` in ``flow/Makefile.partitions``).

ECO, stopped
------------

``make -f flow/Makefile.partitions eco-encoder ECO_SIGNOFF_DIR=build/signoff
ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5`` on this run's parasitics. A first
start was stopped before its detailed route, since ``slew_drivers.tcl``
stepped only buffers and inverters and left the 4 pins over (their driver is
the scan flop ``data_pin[134]``); scan flops are now stepped too. The second
start (``PARTITION_CORES=6``): estimate setup -24.4 to +10.3 ps, hold +6.9 ps,
``data_pin[134]`` SDFHx1 to SDFHx2 (323.0 to 180.8 ps), 961 nets to route
again. Its detailed route stopped 3.5 minutes into the first pass with
DRT-1231: the pin ``lane[2].packer.collect.row[8][24]$_DFFE_PP_/SE`` had no
access point.

The routing repair for that case (``access_fix`` in
``flow/Makefile.partitions``, run here on the stopped ECO's log and database
with the same steps as the target) routed the 961 nets and the 201 nets
within 2 um of that pin from the database before the route: 4,919 violations
after the first pass, then 659, 598, 511, 511, all metal spacing on M1 (203)
and M2 (308). That is the signature that the top's ECO routes met after a
routed top was read back (review row S28). It was stopped at the plateau to
end the session with no run going. The encoder of record stays the routed
encoder above; the ECO's edits are not adopted.

Read-back probe
---------------

``flow/common/readback_probe.tcl`` (run with ``READBACK_NETS=5
READBACK_ITERS=2`` in ``build/flow/cfs_encoder_rbp``, 12 threads) read this
encoder's own clean route (``5_route.odb``), took the wires off the first five
two-pin signal nets of the database, guided only those (21 guides) and
started a detailed route. It stopped 1.5 minutes into the first pass with the
same DRT-1231 on the same pin, ``lane[2].packer.collect.row[8][24]$_DFFE_PP_/SE``.
No cell had changed, so the pin's lost access comes from reading the routed
block back, not from the ECO's edits: the router computes pin access again
with the routed wires in place. This is the first direct evidence on the
read-back faults of review row S28; the M1/M2 spacing plateau was not reached
in this probe, which stopped on the access error first.

A second probe ran ``flow/common/route_fix.tcl`` on the same clean route read
back, with that pin as its only marker (``ROUTE_FIX_PINS``, 2 um): 201 nets
routed again, as in the ECO's routing repair, but with no cell changed. The
first pass counted 1,314 violations, 264 of them metal spacing on M1 and 335
on M2; the second 609, with M1 spacing unchanged at 264 and M2 at 317. It was
stopped there, at 01:08, to end the session with no run going. So the M1/M2
spacing set that stops the ECO routes also comes from the read-back and a
partial route alone, not from the ECO's edits (review row S28). The router's
report of those markers was not written (the run was stopped), so their
places and nets are not yet read.
