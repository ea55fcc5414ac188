Top on the eleven-entry request queue, to global route
======================================================

The top built again from synthesis on the RTL with the room count of 11
(review row S40), on views of the routed slice-queue-1 written one corner a
session (``make -f flow/Makefile.top views-slice``) and the encoder views of
encoder-scan-1, then ``make -f flow/Makefile.top grt-top TOP_CORES=4``.
Synthesis to the end of the global route took about 27 minutes.

Figures are the flow's, on placement parasitics at the tree stage and on the
global route's parasitics after it, slow corner for setup.

First tree and global route
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Clock tree
     - the gate balance put the request gate's branch from -88.9 to +6.3 ps
       of the eight free port registers' 1,239.9 ps (three buffers); setup
       -9.3 ps, 53 to 93 hold buffers, hold left at the ring station's scan
       inputs (-229 ps on placement parasitics)
   * - Global route
     - no overflow, 815,834 um; setup -77.2 ps at ``u_slice2/rq_setup`` (7
       endpoints); hold -44.1 ps at ``u_request.request[133]``
   * - Hook trial: gates balanced again on the global route's parasitics
     - the request branch read +6.9 ps, three gather branches +17 to +20 ps;
       taking one delay buffer from each of those three took the setup TNS
       from -463 to -4,142 ps and hold to -59.0 ps, and the hold repair then
       stopped with EST-0104 (after the incremental routes). Not kept.

Where the request inputs' hold goes
-----------------------------------

A timing session on the hook trial's database, routed globally again with the
flow's settings (``/var/cache`` probe, not part of the flow), with the
constraints read again. Mean clock arrival of each group of the top's 2,237
registers (the timer's latencies, as sign-off's mean uses them):

.. list-table::
   :header-rows: 1

   * - Registers
     - FF mean (ps)
     - SS mean (ps)
   * - all 2,237
     - 747.3
     - 1,270.6
   * - 8 free port registers
     - 756.6
     - 1,275.2
   * - 302 other free registers
     - 741.7
     - 1,261.6
   * - 135 behind the request gate
     - 758.5
     - 1,281.8
   * - the eight gather branches, 224 each
     - 738.0 to 764.7
     - 1,262.9 to 1,282.9

The tree is balanced within about 12 ps of the mean at both corners, yet
``req_data[133]`` to ``u_request.request[133]`` read -49.3 ps of hold at FF
with +119.1 ps of setup at SS: the reference register
(``u_gather.slice_part[2].gather_data[151]``) is taken at 702.8 ps with the
early derate and the request register at 803.6 ps with the late one, and an
input path gets no clock reconvergence credit. The derates on the whole
latency, not the tree's balance, set this hold (review row S39).

Second tree: the request branch 30 ps early
-------------------------------------------

``GATE_BALANCE_SKEW = u_request.request_gate.gate -30`` (``gate_balance.tcl``)
lines the request branch up 30 ps ahead of the free port registers, inside
the port skew bar of 47.15 ps; the global route hook reads the constraints
again and repairs hold (``GRT_HOLD_AGAIN``). Tree and global route again from
the same placement:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - Clock tree
     - request branch at -22.3 ps (two buffers); setup -9.3 ps
   * - Global route
     - no overflow, 815,871 um; after the hook setup -82.1 ps at
       ``u_slice2/rq_setup`` (TNS -489.7 ps), hold -20.4 ps at the
       encoder's sample pins (``u_encoder/smp_data[71]``, FF; the hold
       repair inserted no buffer there); the request inputs are no longer
       among the worst

The setup miss is the channel path from ``u_request.rq_setup`` through 14
channel feed buffers (about 560 ps) to slice 2, whose view asks for 278.3 ps
of setup at ``rq_setup``: the slice's input path from that pin to its pin
register, hold buffers included. The slice's ECO takes a hold buffer off that
path (runs/slice-eco-2.rst), and the top's views are to be written again from
it.

Detailed route
--------------

The flow's detailed route of the second tree's global route at 8 threads
(``do-5_2_route``, beside the slice's ECO session): 3,188 violations after the
first pass, 413, 259, then down to 1, 1 and 0; 34 minutes, 30.7 GB. Fill and
finish followed (``do-finish``; the flow's static IR report read a 1.29%
drop), and the GDS merged with slice-queue-1's and encoder-scan-1's
(``do-gds``).

.. image:: ../doc/images/top_queue1.png
   :width: 700
   :alt: Routed top-queue-1, M2 to M7

The routed top (818.6 x 409.3 um, M2 to M7 shown, ``scripts/layout_image.py``
on its merged GDS).

Sign-off timing on the slice-queue-1 views
------------------------------------------

``signoff run signoff/cfs_top.toml -j 3 --only slack,clocks,electrical --out
build/signoff/top_q1_timing`` (4 minutes; no sign-off, a part run):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - setup (SS)
     - -123.0 ps, 374 of 5,561 endpoints, 18.24 ns in all: from
       ``u_slice0/ga_data[202]`` (711 ps from the slice's clock pin in its
       view) through eight BUFx4 channel feeds (about 650 ps) to
       ``u_gather.slice_part[0].gather_data[202]``
   * - output setup (SS)
     - -46.8 ps at ``smp_ready[3]`` from the encoder (1 endpoint)
   * - hold
     - -16.9 ps SS, -42.0 ps TT, -55.9 ps FF at the encoder's sample pins
       (``smp_data[71]``, 265 endpoints at FF), in both modes; away from
       them, the ring station's registers (``top_station.write_value[11]``
       SI at -33.4 ps FF, ``read_value[9]`` at -12.5 ps SS)
   * - slew
     - 991.6 ps at ``ring_out_data[2]``: its output buffer ``output1337``
       stands at (555.6, 71.1) um, 236 um from the port at (319.5, 0) um,
       and drives 307 um of wire; 6 pins over at SS
   * - clock slew (TT)
     - 255.1 ps at ``u_registers.chain_data[0]`` (14 pins): the repair
       buffer ``max_length26771`` at (219.1, 9.3) um drives two ring clock
       registers at (117, 94) um over 188 um of wire
   * - port skew, the rest of clocks
     - pass

The request inputs' hold is met at every corner on this route (S39),
narrowly: +1.3 ps at FF at ``req_data[134]``, the branch 30 ps early. The
worst hold is at the encoder's sample pins, which the same derates reach
(about 60 ps at FF on the reference register's and the encoder pin's
latencies).

ECO trial, stopped before its detailed route
--------------------------------------------

``make -f flow/Makefile.top eco-top ECO_SIGNOFF_RUN=build/signoff/top_q1_timing
ECO_STOP_BEFORE_DRT=1 ECO_ADOPT=0 ECO_EARLY_LAUNCH=20`` (the Makefile's other
ECO settings), on the part run's parasitics and the slice-queue-1 views, to
judge what an ECO closes before the slice's new views exist. Figures of the
ECO session (slow and fast corners, sign-off's SPEF):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - Before, constraints read again
     - setup -123.0 ps (``gather_data[202]``), TNS -18,283.5 ps; hold -56.9
       ps (``u_encoder/smp_data[71]``)
   * - Partition clock balance
     - setup -56.3 ps (``u_slice0/scan_in[6]``), TNS -597.6 ps
   * - Early launch (goal 20 ps)
     - 3 request registers one clock level up (``rq_group[2]``,
       ``rq_steps[21]``, ``rq_setup``), 7 kept where their other paths did
       not allow it
   * - Clock sinks
     - 10 buffers for ring clock registers 128 to 188 um from their drivers
       (``chain_data[0]`` among them)
   * - Port feeds
     - buffers along 12 output nets over 200 ps of slew, ``ring_out_data[2]``
       (307 um from its output buffer, 955.5 ps) with 5
   * - Setup and hold repair
     - 69 cells resized, 710 hold buffers; setup -55.9 ps
       (``u_slice0/scan_in[6]``), TNS -121.6 ps, hold -30.7 ps
       (``u_encoder/smp_data[70]``, RSZ-0064)
   * - Global route of the changes
     - 5,890 nets to route again; the database was kept
       (``build/flow/cfs_top_eco/results/5_4_eco_placed.odb``) and not routed

This trial is not the top's ECO: that is to run on the slice's new views. It
shows that the gather paths close by the partition clock balance, and that
the scan input to slice 0 (func mode, a multicycle of 2) and the encoder's
sample pins' hold are what an ECO leaves.
