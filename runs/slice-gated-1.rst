Slice with inferred clock gates, first pass
===========================================

Run on 2026-12-26 at commit "Partitions: infer clock gates for enables of 32
registers or more ..." (the legalizer reach of commit "Clock tree stage: the
legalizer after the tree's repair reaches 60 um ..." was in place before
the slice's tree stage). Built from synthesis with ``CLOCK_GATE_MIN_FLOPS``
= 32 (runs/synth-gates-1.rst): ``make -f flow/Makefile.partitions cts-slice
PARTITION_CORES=8``, then the global route, and the detailed route once the
encoder's run had ended (memory), then ``finish-slice`` (3 h 14 min in all,
detailed routing 102 minutes and 32.0 GB peak). This slice has every RTL
change since the freeze, which the routed slice of slice-route-5 predated.

Stages
------

- Synthesis: 75,498 cells, 69,482 without buffers and ties; 139 inferred
  gates with the RTL's 18; 16,522 flops. Outline 186.2 x 186.3 um (was
  204.8 x 205.2 um), 47.9% of the free core.
- Placement: setup -12.2 ps after the placement repair (-10.7 ps in the
  ungated slice).
- Clock tree: the gate balance read the gated branches from -98.4 to +88.8 ps
  against the free port registers' 642.5 ps, and left them from -15.9 to
  +88.8 ps: 8 inferred gates stayed 39 to 89 ps late (the balance only
  delays). Mean clock arrival 611 ps (533 ps ungated). Setup -50.8 ps after
  repair (``root_gate.gate/ENA``; -32.3 ps ungated), hold -11.8 ps at the
  input pin registers after 2,757 hold buffers (1,354 ungated).
- Global route: setup +0.0 ps, hold -8.9 ps (``rq_steps_pin[18]``) in the
  flow's estimate.
- Detailed route: 37,188 violations after the first pass, 0 at the end.

Whole sign-off run
------------------

``signoff run signoff/cfs_slice.toml -j 8 --record`` (about 25 minutes,
beside the encoder's ECO): SIGNOFF FAIL, 23 checks pass. Size passes
(69,482 cells against 72,000), so its pending row is removed; clocks and
electrical fail with no pending row; slack is open.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Gated slice
     - Ungated slice (slice-route-5)
   * - Setup, SS
     - -30.7 ps (203 endpoints; ``fill.group[1].engine.fetch_first[2]`` to
       bank 2's SRAM address)
     - -21.8 ps (105)
   * - Hold
     - -20.9 ps SS, -10.8 ps TT, -11.9 ps FF (``scan_in[2]`` to a slot
       register's scan input; 20 endpoints at FF)
     - -5.6 ps FF
   * - Port skew
     - 38.9 ps (bar 47.2)
     - 24.4 ps
   * - Clock slew (TT)
     - 89.7 ps at 17 pins (bar 60): a gated subtree's leaf net,
       ``clknet_3_7__leaf__070397_``, 10 sinks over 60 um
     - 35.3 ps
   * - Slew (SS)
     - 31 pins over 320 ps: the 8 bank gates' outputs (350 to 489 ps) and
       the inferred gates under them (356 to 598 ps), and 15 data pins at
       320 to 323 ps
     - met
   * - Power (TT, workload)
     - 39.28 mW
     - 46.2 mW
   * - Static drop
     - 0.45% VDD, 0.24% VSS
     - 0.20%
   * - Cells (synthesis, without buffers and ties)
     - 69,482
     - 99,542

DRC, LVS, equivalence, gate-level simulation, crossings, mutants, routing,
grid and IR pass.

Cause of the gate slews and the late branches
---------------------------------------------

Read on the routed database: each bank's RTL gate (``fill.bank[k].storage.gate``)
drives only its SRAM's clock pin and one inferred gate, behind which all the
bank's registers hang. The tree builder saw a net with one sink and built
nothing on it, and the SRAM pin came back onto it after the tree. The placer
had put each bank gate beside its enable logic: bank 4's gate stood at
(30.4, 67.6) um, its inferred gate ``_129271_`` at (70.7, 146.5) and its SRAM
pin at (67.2, 184.8), about 154 um of wire on one ICGx2. The SRAM clocked late
and slow also costs the SRAM address paths setup.

Fix in the flow, not yet routed: ``flow/common/gate_feed.tcl``
(``GATE_FEED_UM`` = 60) puts a chain of the tree's buffers on each clock gate
output that reaches over 60 um. A tree-stage trial from this slice's placed
database (``build/flow/cfs_slice_gf``) added 22 buffers on the 8 bank gates
(2 to 4 each, 78 to 154 um) and nothing elsewhere, and the gate balance then
left the gated branches from -15.9 to +40.1 ps, against +88.8 ps without it.
The long gated leaf nets (clock slew) are a separate cause: the inferred
gates group registers by enable across the fill groups, so their leaves span
up to 60 um, under ``CLOCK_NET_SPLIT`` = 80.

Tree-stage trials
-----------------

Both from this slice's placed database, ``do-cts`` at 4 threads in folders of
their own, with the gate feed; figures from the flow's estimate after its
repair:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tree
     - Setup after repair
     - Hold after repair
     - Gated branches after the balance
     - Mean arrival
   * - as routed (no gate feed, split 80)
     - -50.8 ps (``root_gate.gate/ENA``)
     - -11.8 ps, 2,757 buffers
     - -15.9 to +88.8 ps
     - 611.1 ps
   * - gate feed, split 80 (``cfs_slice_gf``)
     - -50.8 ps (``root_gate.gate/ENA``)
     - -12.6 ps, 2,118 buffers
     - -15.9 to +40.1 ps
     - 609.7 ps
   * - gate feed, split 50 (``cfs_slice_gf50``)
     - -5.2 ps (``root_gate.gate/ENA``, 1 endpoint)
     - -35.5 ps (``rq_steps_pin[21]``), 1,651 buffers
     - -16.0 to +91.7 ps
     - 661.0 ps

The root gate's enable binds setup: the gated tree is deeper than the ungated
one (mean arrival 611 against 533 ps), and the root gate is clocked near the
root, so its enable has less of the cycle (review row S7). The split at 50 um
adds buffer levels (mean arrival +51 ps); with the registers clocked later
against the root gate the enable met within 5.2 ps, but the port registers
moved too and the input pins lost hold (which part of the tree took the new
levels was not read). Neither trial was routed; the next build of the slice starts from the
tree with the gate feed, and the split and the root gate's enable path are to
be settled there.
