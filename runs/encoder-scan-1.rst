Encoder with the scan enable timed
==================================

The encoder built again from synthesis on a new machine, at commit "Scan enable
timed in shift mode ..." for its constraints (its RTL is unchanged since
encoder-gated-1), with the repair after global routing aiming 30 ps above zero
(``ROUTE_SETUP_MARGIN``, commit "Partitions: the repair after global routing
aims 30 ps ..."): ``make -f flow/Makefile.partitions finish-encoder
PARTITION_CORES=8``, restarted once at the global route to take the margin
(96 minutes in all, detailed route 64 minutes and 20.9 GB at 8 threads).

Stages
------

- Synthesis: 53,300 cells, 48,749 without buffers and ties.
- Clock tree: setup -43.7 ps after repair at 62 endpoints, all at the root
  gate's enable (-155.3 ps before repair); hold met after 3,706 hold buffers.
  The port clock balance took one delay buffer out and moved one port
  register: 592 port registers within 21.1 ps of the mean.
- Global route: setup +30.1 ps and hold +14.4 ps after repair in the flow's
  estimate.
- Detailed route: 20,734 violations after the first pass, 0 at the end.

Whole sign-off run
------------------

``signoff run signoff/cfs_encoder.toml -j 4 --record`` (27 minutes): SIGNOFF
FAIL, 25 checks pass. Slack passes at every corner in both modes, so its
pending row is removed (slack fails only for that stale row). Electrical is
open on slew.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - This run
     - encoder-gated-1
   * - Setup, SS
     - +20.5 ps
     - -24.4 ps
   * - Hold (SS, TT, FF)
     - +11.9, +12.1, +7.0 ps
     - -0.3 ps at SS
   * - Setup in shift mode, SS (scan_en timed)
     - +2,737.6 ps
     - not timed (scan_en held at 1)
   * - Port skew, clock slew (TT)
     - 59.1 ps spread, within the bar of the mean; 51.4 ps
     - 34.9 ps, 48.9 ps
   * - Slew, SS
     - 42 pins up to 341.4 ps (limit 320)
     - 4 pins at 323.0 ps
   * - Power (TT, workload)
     - 16.64 mW
     - 16.58 mW
   * - Static drop
     - 0.26% (1.8 mV)
     - 0.24%

DRC, LVS, equivalence, gate-level simulation, crossings, mutants (4 known
survivors, all listed in tests/cases/README.rst), routing, grid and IR pass.

The shift mode now times ``scan_en`` into every SE pin, and ``make
scan-enable`` (scripts/scan_enable.sh) on this encoder's placement reached all
11,526 SE pins of scan flops and clock gates with timed paths (worst +4,627
ps, placement parasitics); with the former ``shift.sdc``, which held
``scan_en`` at 1, it reached none and failed.

Second route, with a slew margin
--------------------------------

The global route's repair had kept no slew margin, and the routed nets came
out heavier than its estimate. From the same tree (``4_cts.odb``), the global
and detailed route were run again with ``ROUTE_SLEW_MARGIN`` = 20 (commit
"Partitions: the repair after global routing keeps slew and capacitance 20%
inside their limits ...", at 6 threads in a folder of its own, which then
took the place of the first): the repair after global routing added 56
buffers and resized 13 cells for slew, then 200 resizes for setup (+30.2 ps)
and 609 hold buffers (+14.4 ps). Detailed route 90 minutes and 19.9 GB at 6
threads, 20,850 violations after the first pass and 0 at the end.

Its whole sign-off run passed every check but electrical, which failed only
because its pending row had nothing left under it: slew now passes at every
corner. The row was removed for the next run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First route
     - Second route
   * - Setup, SS
     - +20.5 ps
     - +10.5 ps
   * - Hold (SS, TT, FF)
     - +11.9, +12.1, +7.0 ps
     - +10.7, +8.4, +7.7 ps
   * - Slew
     - 42 pins up to 341.4 ps
     - met
   * - Clock slew (TT, limit 60 ps)
     - 51.4 ps
     - 56.3 ps
   * - Power (TT, workload)
     - 16.64 mW
     - 16.64 mW
   * - Static drop
     - 0.26%
     - 0.25%

The first route stays in ``build/flow/cfs_encoder_scan1`` of the build machine
and is not part of the record.

Layout
------

.. image:: ../doc/images/encoder_scan1.png
   :width: 300
   :alt: Routed encoder, M2 to M7

The routed encoder of the second route (97.1 x 192.3 um, M2 to M7 shown,
``scripts/layout_image.py`` on its GDS): the transpose SRAMs on the west side,
the four lanes east of them.

Third whole sign-off run
------------------------

``signoff run signoff/cfs_encoder.toml -j 4 --record`` on the second route,
with the electrical row gone from ``signoff/pending`` (31 minutes)::

    SIGNOFF PASS cfs_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures are those of the second route above (setup +10.5 ps at SS, hold
+7.7 ps at FF in both modes, shift-mode setup +2,734.7 ps, clock slew 56.3 ps,
power 16.64 mW, static drop 0.25%). The encoder is signed off at its targets.

